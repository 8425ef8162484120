pspread-1: the partition's clk_core balanced in the repair round
================================================================

``make check-targets`` failed the partition's ``clk_core`` spread by 2 ps on
the release build of commit ecba749. This run adds a balancing step to the
repair round (``flow/dht_part/eco.tcl``) and reruns the repair round and
the final stage from that build's ``route.odb``, in two passes: the first
with the step alone, the second with the step as it is in the flow now
(commit 1fca103), which leaves the buffers beside a memory clock pin
alone. The kit and every partition stage
up to detailed routing were copied from the release build, and their stamps
matched, so only ``eco`` and ``final`` ran (followed by the GDS stream of
``final-part``). The repair round ran on 8 threads and took 1,186 s and
1,172 s.

Cause
-----

Arrivals here are those of ``flow/check_targets.tcl``: midway between the
early and late arrival at the slow corner, in the func mode, with propagated
clocks. On the release build's ``final.odb`` with ``final_slow.spef``:

.. code-block:: text

   [check] FAIL dht_part clk_core spread 0.417 ns, at most 0.415: 3690 registers from 1.830 ns (u_residuals.expected[14]$_DFF_P_) to 2.247 ns (u_front.u_correction.captured_word[5]$_DFF_P_), mean 2.038 ns

The earliest registers are the ``u_residuals.expected`` word near
``u_tof`` (at 1235, 140 um). They sit behind the clock gate
``u_residuals.u_word_gate``, which hangs on the gated side of the tree four
buffers below the root, and the gate's own subtree adds seven buffers. The
latest are the ``u_front.u_correction.captured_word`` registers at the
walk memory's pin edge in the south-west corner (59, 212 um). The plain
registers' tree starts with six ``sg13g2_buf_16`` delay buffers from the
tree builder (``delaybuf_42_clk_core`` to ``delaybuf_47_clk_core``), and its
branch into the corner ends in four slow stages.
``clkbuf_2_0_1_clk_core_regs`` drives 185 fF of wire from ``u_walk`` to
``u_tof``, because it also clocks both memories, and
``clkbuf_leaf_93_clk_core_regs`` sits about 500 um west of its parent
``clkbuf_4_0_0_clk_core_regs``. Each of the four stages takes 0.18 to 0.22 ns
against about 0.11 ns elsewhere in the tree.

Both paths, cell by cell (output arrival, ns). The tree-stage column is
``cts.odb`` on placement parasitics, the other the release build's
``final.odb`` on its extracted wires:

.. code-block:: text

   earliest: u_residuals.expected[14]            cts     final
   clkbuf_0_clk_core                  buf_16     0.341   0.352
   clkbuf_1_1_0_clk_core              buf_8      0.458   0.477
   clkbuf_2_2_0_clk_core              buf_8      0.594   0.616
   clkbuf_leaf_9_clk_core             buf_8      0.737   0.763
   u_residuals.u_word_gate.u_icg      slgcp_1    0.977   0.981
   clkbuf_0_..u_word_gate.gclk        buf_16     1.124   1.127
   clkbuf_1_1_0_..u_word_gate.gclk    buf_8      1.237   1.239
   clkbuf_1_1_1_..u_word_gate.gclk    buf_8      1.365   1.356
   clkbuf_2_3_0_..u_word_gate.gclk    buf_8      1.486   1.473
   clkbuf_2_3_1_..u_word_gate.gclk    buf_8      1.615   1.591
   clkbuf_3_6_0_..u_word_gate.gclk    buf_8      1.738   1.710
   clkbuf_4_13_0_..u_word_gate.gclk   buf_8      1.862   1.829
   expected[14]/CLK                              1.863   1.830

   latest: u_front.u_correction.captured_word[5] cts     final
   delaybuf_42_clk_core .. _47        buf_16     0.831   0.874  (six in a row)
   clkbuf_regs_0_clk_core             buf_16     0.937   0.980
   clkbuf_0_clk_core_regs             buf_16     1.034   1.079
   clkbuf_1_0_0_clk_core_regs         buf_8      1.145   1.193
   clkbuf_1_0_1_clk_core_regs         buf_8      1.270   1.313
   clkbuf_2_0_0_clk_core_regs         buf_8      1.384   1.430
   clkbuf_2_0_1_clk_core_regs         buf_8      1.623   1.650
   clkbuf_3_0_0_clk_core_regs         buf_8      1.827   1.844
   clkbuf_4_0_0_clk_core_regs         buf_8      2.005   2.028
   clkbuf_leaf_93_clk_core_regs       buf_8      2.276   2.245
   captured_word[5]/CLK                          2.276   2.247

The two registers were already 0.413 ns apart at the tree stage, where the
whole tree spread over 0.495 ns. Routing narrowed the whole spread to
0.419 ns (``route.odb``) and 0.417 ns (``final.odb``) but left these two
branches where they were, so the spread is built into the tree and is not
a routing effect.

Fix
---

The repair round now balances ``clk_core`` after it opens the incremental
global route and before its repairs, on the extracted wires of the route
stage, which read the same extremes as the final database (0.419 ns).
This follows the top's fix stage. Each step tries every tree buffer on the
latest register's branch one size up and every one on the earliest
register's branch one size down, along ``sg13g2_buf_2``, ``_4``, ``_8`` and
``_16``, and keeps the step that shrinks the spread most. The step measures
each register as the check does, from the slow scene's own early and late
paths, because the session's ``arrival_min`` property reads the fast corner.
Buffers above a memory clock pin are never stepped, and a trial that puts
any pin of the buffer's net over 0.3 ns of slew is dropped. The setup and
hold repairs that follow are unchanged, so they work on the balanced tree.

First pass
~~~~~~~~~~

The first pass stepped seven buffers, three of them up on the branch of
the walk-correction capture registers:

.. code-block:: text

   [flow] eco: clk_core before balancing, slow, 1.836 to 2.255 ns, spread 0.419 ns, mean 2.045 ns
   [flow] eco: clkbuf_4_0_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_16, clk_core spread 0.404 ns
   [flow] eco: clkbuf_4_1_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_16, clk_core spread 0.366 ns
   [flow] eco: clkbuf_3_0_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_16, clk_core spread 0.350 ns
   [flow] eco: clkbuf_1_1_1_u_residuals.u_word_gate.gclk sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.339 ns
   [flow] eco: clkbuf_4_11_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.319 ns
   [flow] eco: clkbuf_2_1_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.298 ns
   [flow] eco: clkbuf_leaf_9_clk_core sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.249 ns
   [check] pass dht_part clk_core spread 0.350 ns, at most 0.415: 3690 registers from 1.924 ns (u_front.stage4_fields[19]$_DFF_P_) to 2.275 ns (u_front.u_correction.captured_word[5]$_DFF_P_), mean 2.050 ns
   [check] pass u_front.u_correction.u_walk.u_macro clock at 1.736 ns, 0.314 ns ahead of the register mean
   [check] pass u_tof.u_macro clock at 1.753 ns, 0.297 ns ahead of the register mean

The step expected 0.249 ns, and the routed result was 0.350 ns. The early
side came out as planned (``expected[14]`` moved from 1.830 to 1.991 ns),
but the latest register moved from 2.247 to 2.275 ns instead of earlier.
The resized buffers and their nets are routed again in the repair round,
and the new routes carried much more wire than the tree stage's routes
did (table below). ``clkbuf_2_0_1_clk_core_regs``, whose load
``clkbuf_3_0_0_clk_core_regs`` had been sized up, went from 0.220 to
0.270 ns and took the memories ``u_walk`` and ``u_tof`` with it, by 0.059
and 0.080 ns, although no buffer above them was stepped. Their lead on the
register mean fell from 0.361 and 0.365 ns to 0.314 and 0.297 ns. That
still passes the check but moves away from the plan's 0.5 ns.

Second pass
~~~~~~~~~~~

The second pass also leaves alone every buffer on the same net as a memory
clock pin, so that no memory clock net is routed again. It dropped the step
on ``clkbuf_3_0_0_clk_core_regs`` and kept the other six:

.. code-block:: text

   [flow] eco: clk_core before balancing, slow, 1.836 to 2.255 ns, spread 0.419 ns, mean 2.045 ns
   [flow] eco: clk_core before balancing, fast, 0.763 to 0.931 ns, spread 0.169 ns, mean 0.855 ns
   [flow] eco: clkbuf_4_0_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_16, clk_core spread 0.404 ns
   [flow] eco: clkbuf_4_1_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_16, clk_core spread 0.366 ns
   [flow] eco: clkbuf_1_1_1_u_residuals.u_word_gate.gclk sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.356 ns
   [flow] eco: clkbuf_4_11_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.336 ns
   [flow] eco: clkbuf_2_1_0_clk_core_regs sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.315 ns
   [flow] eco: clkbuf_leaf_9_clk_core sg13g2_buf_8 to sg13g2_buf_4, clk_core spread 0.266 ns
   [flow] eco: clk_core balanced in 6 steps
   [flow] eco: clk_core after balancing, slow, 1.932 to 2.198 ns, spread 0.266 ns, mean 2.051 ns
   [flow] eco: clk_core after balancing, fast, 0.804 to 0.916 ns, spread 0.112 ns, mean 0.858 ns
   [flow] eco: 580 cells added, wires of 0 nets taken off
   [flow] eco: 0 router markers, see build/dht_part/eco_drc.rpt
   [flow] final slow setup: worst slack 0.401 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.026 ns, TNS 0.000 ns

``make check-targets`` itself was not run, because the top was not built
here. The partition half of it was run as the check's own script on the
second pass's ``final.odb``:

.. code-block:: text

   [check] pass dht_part routed utilization 52.1% (cells 411709 um2, macros 438695 um2), target 52 +-1%
   [check] pass dht_part: 244 pins on their planned edges
   [check] pass dht_part clk_core spread 0.281 ns, at most 0.415: 3690 registers from 1.928 ns (u_front.stage4_fields[19]$_DFF_P_) to 2.209 ns (u_front.u_correction.captured_word[5]$_DFF_P_), mean 2.047 ns
   [check] pass u_front.u_correction.u_walk.u_macro clock at 1.670 ns, 0.377 ns ahead of the register mean
   [check] pass u_lb0.u_macro clock at 1.619 ns, 0.428 ns ahead of the register mean
   [check] pass u_lb1.u_macro clock at 1.509 ns, 0.538 ns ahead of the register mean
   [check] pass u_tof.u_macro clock at 1.665 ns, 0.382 ns ahead of the register mean
   [check] dht_part targets passed

The routed spread is still 0.015 ns above the step's own figure, because
the nets of the resized buffers are routed again:

.. list-table::
   :header-rows: 1

   * - Net, wire capacitance at slow (fF)
     - Release build
     - First pass
     - Second pass
   * - ``clknet_2_0_1_clk_core_regs`` (memory clocks)
     - 184.5
     - 296.6
     - 180.0
   * - ``clknet_3_0_0_clk_core_regs``
     - 20.6
     - 41.0
     - 32.4
   * - ``clknet_4_0_0_clk_core_regs``
     - 115.0
     - 143.5
     - 143.5
   * - ``clknet_leaf_9_clk_core``
     - 36.3
     - 51.9
     - 51.9

Before and after
----------------

Every column is read on that build's ``final.odb`` with its own SPEF, in
the func mode, in the same session script. The release build's figures
were taken on its files read-only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - First pass
     - Second pass
   * - ``clk_core`` spread, slow (ns)
     - 0.417 (fails)
     - 0.350
     - 0.281
   * - Earliest and latest register, slow (ns)
     - 1.830, 2.247
     - 1.924, 2.275
     - 1.928, 2.209
   * - Mean register arrival, slow (ns)
     - 2.038
     - 2.050
     - 2.047
   * - ``clk_core`` spread, fast (ns)
     - 0.167
     - 0.136
     - 0.113
   * - Memory clocks ahead of the mean, slow (ns)
     - 0.361 to 0.530
     - 0.297 to 0.542
     - 0.377 to 0.538
   * - Setup at slow, worst / TNS (ns)
     - +0.357 / 0
     - +0.392 / 0
     - +0.401 / 0
   * - Hold at slow / fast (ns)
     - +0.189 / +0.022
     - +0.207 / +0.028
     - +0.201 / +0.026
   * - Router markers
     - 0
     - 0
     - 0
   * - Antenna violations after the repair round
     - 0
     - 0
     - 0
   * - Routed utilization, cell area
     - 52.1%, 411,526 um2
     - 52.1%, 411,586 um2
     - 52.1%, 411,709 um2

The fast-corner spread of the release build, 0.167 ns, was 1 ps over the
hold budget of 0.166 ns that the plan derives. It is now 0.113 ns.

Not run
-------

The sign-off command was not run, so its figures of the release build
(setup +0.457 ns, hold +0.043 ns) were not measured again, and neither were
DRC, LVS, the strict antenna deck, IR drop or the scan-shift simulation. The
partition's views were not built again, and the top was not run, so the
copy check of ``make check-targets`` was not made. The partition's mean
moved by +0.009 ns, which the top's view does not see yet. The build folder
holds the second pass. The first pass's database was kept beside it only
for the figures above.

Where the change is kept
------------------------

The balancing step was written on a branch from commit ecba749 and
taken into the flow by commit 1fca103, after the release build had run
without it. Its partition has not been signed off or placed in a top.
