spread-1: the top's clk_core spread balanced on the extracted wires
===================================================================

The top's ``clk_core`` registers spread over 0.666 ns at the slow corner on
the routed wires of run top-route-8, against 0.477 ns on the same tree at
the tree stage. This run traces the growth and reruns the fix stage of
top-route-8 from its ``eco.odb`` with a balancing step (commit 6cae6d5).

Cause
-----

Arrivals here are those of ``make check-targets``: midway between the early
and late arrival at the slow corner, at the top's own registers, on
``constraints/dht_top.sdc`` in the func mode with propagated clocks. The
fast-corner figures are taken the same way with the fast Liberty and SPEF.

The tree does not change after the tree stage. Every one of the 5,485
register clock pins and the four partition clock pins hangs on the same
buffers, of the same sizes, in ``cts.odb``, ``route.odb``, ``eco.odb`` and
``final.odb``, so neither the repair round nor the fix stage edited the tree.
The spread grew when the wires were routed:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``cts.odb``, placement estimate
     - 3.282
     - 3.759
     - 0.477
   * - ``route.odb``, extracted
     - 3.250
     - 3.947
     - 0.697
   * - ``eco.odb``, extracted
     - 3.275
     - 3.954
     - 0.678
   * - ``final.odb``, extracted
     - 3.277
     - 3.943
     - 0.666

The tree stage lines the taps up on placement parasitics, which estimate
every clock wire at 2.49 ohm/um. The trunk's 500 um ``sg13g2_buf_16``
segments were routed on Metal3 (8.1 mm) and Metal5 (3.4 mm), which the
platform's own layer values put at 1.54 and 0.68 ohm/um, so the far taps,
reached through up to eight trunk buffers, arrive early once routed, while
the short, heavily padded centre taps arrive late. From the
tree stage to the final database the mean arrival of tap 18 (east end) moved
by +0.009 ns and of tap 2 (west end) by +0.019 ns, against +0.12 to +0.20 ns
for taps 7 to 14 at the centre (tap 9 +0.204 ns). Extracted capacitance on
the trunk was 1.40 times the estimate and on the leaf nets 1.03 to 1.24
times. Clock nets routed at 1.00 (trunk) to 1.27 (leaves) times the half
perimeter of their pins, and the longest leaf detours were 1.5 to 1.7 times
on nets of 50 to 140 um, spread over every tap, so detours are not the
cause.

The earliest register is ``u_trigger.u_lane3.vertex_copy[63]`` in tap 18,
which hangs on ``clkbuf_4_6__f_clk_tap_tap18_clk_regs`` one stage above its
624 neighbours. The latest are the 63 ``u_config.table_*`` registers in tap 9,
behind ``clk_pad_71`` (``sg13g2_dlygate4sd3_1``) and two ``sg13g2_buf_2``
ahead of the tap, then ``clk_pad_6`` (``sg13g2_dlygate4sd3_1``) inside it and
the ``u_config.u_table_gate`` clock gate. The same two branches on the
tree-stage and routed wires:

.. code-block:: text

   stage                          cts      route    final (ns, output arrival)
   clk_pad_73 (tap 18 input)      2.559    2.489    2.515
   clk_tap_tap18                  2.686    2.619    2.646
   vertex_copy[63]/CLK            3.282    3.250    3.277
   clk_pad_71 (tap 9 input)       1.937    2.015    2.010
   clk_tap_tap9                   2.267    2.352    2.346
   clk_pad_6                      3.151    3.292    3.285
   u_config.table_data[10]/CLK    3.759    3.947    3.943

Fix
---

The fix stage, the first that reads extracted wires and may still move
cells, now balances ``clk_core`` before its setup sizing. Each step tries
the tree's own delay cells (``clk_pad_*``) on the branch of the latest
register one size down and on the branch of the earliest one size up,
along ``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``, and keeps the step that shrinks the spread most.
Partition flops count at their pin plus the view's latency. The stage's
own rerouting of changed nets then routes the resized cells. The sizing and
repeater steps of the same stage now skip every cell of either clock tree.
In run top-route-8 they touched none, and nothing stopped them.

.. code-block:: text

   [flow] fix: clk_core before balancing 3.471 to 4.187 ns, spread 0.716 ns
   [flow] fix: clk_pad_71 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, clk_core spread 0.549 ns
   [flow] fix: clk_pad_2 sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd2_1, clk_core spread 0.524 ns
   [flow] fix: clk_pad_73 sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd2_1, clk_core spread 0.495 ns
   [flow] fix: clk_pad_86 sg13g2_buf_2 to sg13g2_dlygate4sd1_1, clk_core spread 0.441 ns
   [flow] fix: clk_pad_53 sg13g2_dlygate4sd1_1 to sg13g2_buf_2, clk_core spread 0.425 ns
   [flow] fix: clk_core after 5 steps 3.554 to 3.979 ns, spread 0.425 ns
   [flow] fix: 48 hold delays
   [flow] fix slow setup: worst slack 0.110 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.060 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

The stage's figures use the late arrival and count the partition flops, so
they read higher than the check's. ``make check-targets`` on the new
``fix.odb`` with ``fix_slow.spef``:

.. code-block:: text

   [check] FAIL dht_top clk_core spread 0.422 ns, at most 0.287: 5485 registers from 3.357 ns (u_trigger.u_lane3.vertex_copy[63]$_DFF_P_) to 3.779 ns (u_config.table_data[10]$_DFF_P_), mean 3.608 ns
   [check] pass dht_top clk_link spread 0.014 ns, at most 0.372: 57 registers ...
   [check] clk_core across the hierarchy from 3.329 to 3.847 ns, spread 0.518 ns (figure only)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-8
     - spread-1
   * - Top ``clk_core`` spread, slow (ns)
     - 0.666
     - 0.422
   * - Top ``clk_core`` spread, fast (ns)
     - 0.265
     - 0.150
   * - ``clk_core`` across the hierarchy, slow (ns)
     - 0.666
     - 0.518
   * - Fix stage, setup at slow / hold at fast (ns)
     - +0.172 / +0.055
     - +0.110 / +0.060
   * - ``make flat-timing``, setup at func/slow / hold at func/fast (ns)
     - +0.172 / +0.018
     - +0.110 / +0.019
   * - Hold delays, cells added in the fix stage
     - 36, 81
     - 48, 93
   * - Router markers
     - 0
     - 0

The allowed spread is derived in the plan (Clock trees and spread): 0.287 ns
for the top's ``clk_core``, set by the setup budget of its worst path, from
the lane FIFO read pointer to ``u_frame.ro_data`` (ideal-clock slack
0.287 ns in top-route-8 and 0.302 ns on the new ``fix.odb``). The top still
misses it by 0.135 ns. Tap 9 alone spreads over 0.356 ns, from
``u_trigger.u_fifo.write_linked`` (3.423 ns) to the ``u_config`` table
registers (3.779 ns), so stepping the existing delay cells cannot close the
rest. The tap needs its gated branches balanced again inside it
on the extracted wires, and the stray ``vertex_copy[63]`` needs its own
leaf. On the fast corner the spread of 0.150 ns is within the hold budget
of 0.167 ns. The partition's spread of 0.378 ns (route-6) is within its
0.415 ns.

The worst setup path is the same in both runs, from
``u_fifo1.read_ptr[2]`` in tap 11 to ``u_frame.remaining[1]`` in tap 12, and
its clock arrivals are unchanged, since the balancing touched neither tap.
Its data path read 0.063 ns slower on the rerun's extracted wires, spread
over its 22 stages. The worst flat hold path is also unchanged, into
``u_cmd.word[1]``.

Not run on this layout: the final stage, the GDS, the sign-off command (DRC,
LVS, antennas included) and the scan-shift simulation. Flat timing ran on a
netlist written from the new ``fix.odb`` with the fix stage's own SPEF. The
fix stage ran on four cores and took 34 minutes. The committed fix stage
also keeps ``clk_link`` tree cells out of its sizing and repeaters, a guard
added after this run, which sized no ``clk_link`` cell either way.
