spread-2: the top's clk_core taps balanced on the global routes
================================================================

This run takes the top from the tree stage of a release build of commit
a0facc1 through global and detailed routing, with a balancing step added to
the global-route stage. The kit, the partition and the top's stages up to
the tree (``cts.odb``) were copied from that build, so both runs start from
the same tree. The release build's own ``route.odb`` is the reference. The
global-route stage ran on 4 threads, and so did the detailed router here,
against 8 in the release build.

Cause
-----

Run spread-1 found that the tree stage lines its taps up on placement
parasitics, which put every clock wire at 2.49 ohm/um and 0.145 fF/um,
while the trunk's ``sg13g2_buf_16`` segments are routed on Metal3
(1.54 ohm/um) and Metal5 (0.68 ohm/um) with 1.40 times the estimated
capacitance. The far taps arrive early once routed, and the padded centre
taps late. The fix stage then steps the tree's own delay cells one size at
a time on the extracted wires, but it only looks at the branches of the
single earliest and latest register. It stalled at 0.374 ns in run
top-route-9, and in run spread-1 tap 9 alone spread over 0.356 ns.

A second clock wire RC for the tree stage was not taken. The trunk and the
leaf nets differ (1.40 against 1.03 to 1.24 times the estimated capacitance
in run spread-1), so one value cannot match both, and tap 9's spread lies
between its gated and plain branches, not along the trunk.

The same spread shows on the global routes. Read with the routes' own
layers at the slow extraction's scale of 1.11, the release build's
``grt.odb`` spreads its registers over 0.407 ns (midway arrivals, 3.541 to
3.947 ns). The latest are again the 63 ``u_config.table_*`` registers behind
``clk_pad_6`` (``sg13g2_dlygate4sd3_1``) in tap 9, and the earliest are
``u_trigger.u_lane3.vertex_copy[63]`` in tap 18 and the
``u_config.g_vertex[1].stored`` registers in tap 9.

Fix
---

The global-route stage now balances ``clk_core`` between its first global
route and its repairs, on the global routes with the layer RC scaled by
1.11, as ``extract_corner_parasitics`` scales the slow SPEF. Each round
lists every sink with its late arrival (a partition's flops at its pin
plus the view's latency) and the tree cells above it, and picks a window
0.2 ns wide that leaves the least arrival outside it, with its top no lower
than any sink can reach without its delay cells. Edits are then chosen one
at a time, each the one that moves most arrival into the window: a delay
cell taken out or sized down over late sinks, or sized up or put in ahead
of a tree cell or register over early ones. Delay cells count at the median
delay of the tree's own cells of that size. The round routes the changed
nets with the incremental global route and measures again. The setup and
hold repairs that follow are unchanged.

.. code-block:: text

   [flow] grt balance: round 1, 5489 clk_core sinks from 3.518 to 4.181 ns, spread 0.662 ns
   [flow] grt balance: sg13g2_buf_2 0.135 ns
   [flow] grt balance: sg13g2_dlygate4sd1_1 0.250 ns
   [flow] grt balance: sg13g2_dlygate4sd3_1 0.617 ns
   [flow] grt balance: window 3.818 to 4.018 ns, 33.580 ns of arrival outside it
   [flow] grt balance: clk_pad_6 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, -0.366 ns on 63 sinks
   [flow] grt balance: clk_pad_58 sg13g2_dlygate4sd1_1 taken out, -0.250 ns on 48 sinks
   [flow] grt balance: clk_pad_59 sg13g2_dlygate4sd1_1 taken out, -0.250 ns on 48 sinks
   [flow] grt balance: clk_pad_grt_1 ahead of clk_trunk_21, +0.135 ns on 626 sinks
   [flow] grt balance: clk_pad_grt_4 ahead of clk_partition_root, +0.250 ns on 4 sinks
   ...
   [flow] grt balance: round 2, 5489 clk_core sinks from 3.772 to 4.036 ns, spread 0.264 ns
   [flow] grt balance: round 6, 5489 clk_core sinks from 3.826 to 4.040 ns, spread 0.214 ns
   [flow] grt_balanced slow setup: worst slack -1.307 ns, TNS -58.358 ns
   [flow] grt_balanced fast hold: worst slack 0.014 ns, TNS 0.000 ns
   [flow] grt slow setup: worst slack 0.043 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.048 ns, TNS 0.000 ns

Five rounds put in 30 delay cells, took out 3 and sized 2 down. The
earliest sinks of round 1 were the partition pins, so the partition trunk
got a delay cell of its own. The sixth round found no edit that moves more
than 0.02 ns of arrival into the window and stopped. The late spread of
0.214 ns counts the partition pins. Midway between early and late arrival
at the top's own registers, as the check counts, a fresh global route of
the new ``grt.odb`` reads 0.190 ns.

The first attempt stopped in ``repair_design`` with ``[ERROR EST-0104]
inconsistent parasitics state``. The estimator keeps a list of nets edited
outside the resizer, and only a placement estimate clears it, so the stage
now estimates on placement once before the global routes again.

Detailed routing
----------------

The detailed router ran on the new ``grt.odb`` with the stage's own
settings, on 4 threads, and took 7,376 s with its antenna round. Its first
pass ended with no markers after 15 iterations (the release build's after
10 on 8 threads), and 24 nets needed the antenna round (29 in the release
build). ``make check-targets`` reads, on the release build's
``route.odb`` and on this one, each with its own ``route_slow.spef``:

.. code-block:: text

   release build
   [check] FAIL dht_top clk_core spread 0.607 ns, at most 0.287: 5485 registers from 3.333 ns (u_trigger.u_lane3.vertex_copy[63]$_DFF_P_) to 3.940 ns (u_config.table_data[4]$_DFF_P_), mean 3.659 ns
   [check] pass u_part0 registers from 3.353 to 3.769 ns, mean 3.561 ns (1.523 ns at the pin), top registers from 3.333 to 3.940 ns
   spread-2
   [check] pass dht_top clk_core spread 0.280 ns, at most 0.287: 5485 registers from 3.504 ns (u_trigger.u_lane3.late_fields[21]$_DFF_P_) to 3.784 ns (u_trigger.u_fifo.g_entry[3].words[92]$_DFF_P_), mean 3.672 ns
   [check] FAIL u_part0 registers from 3.698 to 4.114 ns, mean 3.906 ns (1.868 ns at the pin), top registers from 3.504 to 3.784 ns
   [check] FAIL u_part1 registers from 3.634 to 4.051 ns, mean 3.842 ns (1.804 ns at the pin), top registers from 3.504 to 3.784 ns

The top's own registers now spread over 0.280 ns on the routed wires,
within the 0.287 ns that the plan allows, though by only 7 ps. The
partition copies went the other way. The flops of ``u_part0`` and
``u_part1`` now lie 0.122 and 0.058 ns after the top's latest register, and
the check fails on both, where all four passed in the release build. The
balancing counts a partition at its late pin arrival plus the view's
latency (2.028 ns), while the check takes the pin's midway arrival plus the
partition's own routed mean (2.038 ns). The registers' late arrivals carry
the 1.05 derate over their whole 3.7 ns, a partition's only over its 1.8 ns
to the pin, so a partition that the balancing puts level with the
registers lands about 0.1 ns later in the check's measure. The window
also settled near the late end, where the partition trunk got its new delay cells
(``clk_pad_grt_4`` ahead of ``clk_partition_root``, two more ahead of
``clk_tap_u_part0``). The partitions' sinks need to be counted in the
check's measure, or held to the middle of the registers' window, before
this change can land in a full run.

On the global routes the stage's estimate came close at the late end and
missed the early end by more. The release build's ``grt.odb``, routed
afresh and read at the 1.11 scale, put ``vertex_copy[63]`` at 3.541 ns
against 3.333 ns extracted, and its latest register at 3.947 against
3.940 ns. In spread-2 the same estimate read 0.190 ns, and the routed
wires 0.280 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure at the detailed-route stage (``route.odb``, extracted)
     - Release build
     - spread-2
   * - Top ``clk_core`` spread, slow (ns)
     - 0.607 (fails)
     - 0.280 (passes)
   * - Earliest and latest register, slow (ns)
     - 3.333, 3.940
     - 3.504, 3.784
   * - Top ``clk_core`` spread, fast (ns)
     - 0.227
     - 0.104
   * - Mean register arrival, slow (ns)
     - 3.659
     - 3.672
   * - Partition copies' flop mean within the top's window
     - 4 of 4
     - 2 of 4 (``u_part0`` and ``u_part1`` late)
   * - ``clk_core`` across the hierarchy, slow (ns, figure only)
     - 0.633
     - 0.661
   * - ``clk_link`` spread, slow (ns)
     - 0.020
     - 0.019
   * - Setup at slow, WNS / TNS (ns)
     - -0.848 / -20.471
     - -0.767 / -18.543
   * - Hold at slow / fast (ns)
     - +0.182 / +0.046
     - +0.206 / +0.035
   * - Router markers
     - 0
     - 0
   * - Global-route stage, setup at slow / hold at fast (ns)
     - +0.115 / +0.035
     - +0.043 / +0.048

The fast-corner spread is taken the same way with the fast Liberty and
``route_fast.spef``, in a session outside the flow, and lies within the hold
budget of 0.167 ns in spread-2. Setup at the route stage is negative in
both, as in run top-route-9, and is the repair round's work. Hold at the
fast corner is 0.011 ns lower than in the release build and still
positive.

Not run
-------

The repair round, the fix stage and the final stage were not run on this
layout, nor the GDS, the sign-off command, flat timing, the strict antenna
deck or the scan-shift simulation. The fix stage's own balancing still
follows in a full run and was not tried on top of this one. Port paths
were not looked at apart from the stage's own timing reports. The
partition copy checks of ``u_part0`` and ``u_part1`` fail on this
``route.odb`` and are not mended here. The partition was not changed, and
its spread of 0.417 ns against 0.415 ns stays open.

Where the change is kept
------------------------

The balancing step was written on a branch from commit a0facc1 and
taken into the flow by commit 1fca103, after the release build had run
without it. It still breaks the partition copy check. Counting each
partition copy as the check does (its pin's midway arrival plus the
partition's own mean) is the next step, then a full run through the
repair round and the fix stage.
