release-5: build of commit 1ecd6f2, release 1.3
===============================================

This run lays both levels out anew with the repair of faults U1 to U3 of
the design review (commit 3a33cbc: table writes carried out across a core
reset, the reset's fall held off the memories' inputs, clock gates that
follow their enables in scan capture), the partition's repair round of
commits 9a36c2c and 1ecd6f2, and signs both levels off at the release
bars:

.. code-block:: text

   ln -s /var/cache/dht/build-r6 build      (a new, empty folder)
   make final-part
   make synth-top                           (beside the partition)
   make views-part
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1   (stopped)
   -- next session, same build folder, commit 66d737b --
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1
   make -o final-part -o final-top views
   make picture-final

The checkout was commit 1ecd6f2 with no change to any stage input; only
the pictures and ``runs/signoff.csv`` under ``runs/`` differed. The build
folder started empty, so every stage of both levels ran. ``make signoff``
started at 13:04:59 UTC.

Release 1.2's layout is not reused: the repair changes the RTL of both
levels. No ECO script or metal patch was made for release 1.2 outside the
flow's own stages, so none is kept beside this build.

Partition
---------

.. list-table:: Partition stages (8 threads from the tree on)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 13
   * - floorplan, grid, global placement
     - 35
   * - detailed placement
     - 20
   * - clock tree
     - 22
   * - global route and repair
     - 130
   * - detailed route
     - 434
   * - repair round on the extracted wires, with its detailed route
     - 473
   * - final database and GDS
     - 30

.. code-block:: text

   [flow] 11372 cells, 10668 without buffers, area 688765.277800 um2 with macros
   [flow] grt slow setup: worst slack -0.028 ns, TNS -0.053 ns
   [flow] grt fast hold: worst slack 0.029 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack 0.106 ns, TNS 0.000 ns
   [flow] route fast hold: worst slack 0.017 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_part/route_drc.rpt
   [flow] eco: _14091_ sized up to sg13g2_nor4_2 on the extracted wires
   [flow] eco: _14308_ sized up to sg13g2_nor4_2 on the extracted wires
   [flow] eco: _14047_ sized up to sg13g2_nor4_2 on the extracted wires
   [flow] eco: _13775_ sized up to sg13g2_nor3_2 on the extracted wires
   [flow] eco: fanout1116 sized up to sg13g2_buf_2 on the extracted wires
   [flow] eco: _08544_/Y over its limit has no stronger size, buffered beside it
   [flow] eco: _10857_/Y over its limit has no stronger size, buffered beside it
   [flow] eco: _10925_/Y over its limit has no stronger size, buffered beside it
   [flow] eco: 5 drivers sized up and 3 buffered on the extracted wires
   [flow] eco: 0 router markers, see build/dht_part/eco_drc.rpt
   [flow] final slow setup: worst slack 0.303 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.053 ns, TNS 0.000 ns

The repair round sizes up or buffers every driver within 5% of the
1.263 ns transition limit on the extracted wires (commit 1ecd6f2); without
it an ``o21ai_1`` read 1.296 ns and an ``a22oi_1`` 1.273 ns in the sign-off
command's extraction in an earlier build of the same RTL. The figures above
equal that earlier build's final figures (+0.303 ns and +0.053 ns), as the
flow runs at a pinned thread count.

Sign-off at the release bars, 30 checks, after the record run (both
beside the top's layout, 13:05 to 13:14 UTC):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  slack        42 of 42 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  lvs          12 of 12 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 354 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff] signoff-dht_part ended with exit 0 after 566 s

Record run: setup +0.397 ns, hold +0.085 ns (fast corner), 28.249 mW, cell
area 414,521 um2, utilization 52.27%, 1.335 m of wire. The release run
reads IR drop 0.142% (VSS) and 0.047% (VDD), a worst slew of 1.202 ns
against 1.263 ns (a window slot's clock-gate ``GATE`` pin), a port skew of
0.166 ns, and mutants 93.3% (28 of 30) and 85% (17 of 20) by the top's
bench alone. The survivors at the release bars:

.. code-block:: text

   survivor 5 (all): rtl/dht_front.sv:101: u_front.guard_held is never reset
   survivor 26 (all): rtl/dht_tof.sv:58: u_residuals.clu_last stuck at 0
   survivor 92 (control): rtl/dht_part.sv:100: reset_seen inverted
   survivor 95 (control): rtl/dht_tof.sv:68: u_residuals.word_valid stuck at 1 in 'word_valid && run', in the logic of u_residuals.clu_last
   survivor 98 (control): rtl/dht_lb_readout.sv:93: u_lb_readout.held_valid[1] stuck at 0 as the condition of 'held_valid[1] ? held_xing[1] : accept_xing', in the logic of u_lb_readout.held_xing

The partition's own pin bench (``tb/dht_part_tb.sv``) catches 26, 92, 95
and 98; it counts in CI (``make test``: 96.7% and 100% with it, only 5
surviving) but not at a release. Mutant 5 is equivalent at the
partition's pins (README, misses).

Memory controls after the reset (fault U2)
------------------------------------------

``make check-macro-reset-final`` reads the routed partition
(``build/dht_part/final.odb``) in OpenSTA with ``tests/reset/macro_controls.tcl``.
It collects every register in the fan-in of each memory's ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_BM`` and ``A_DIN``, and of the
enables of the clock gates that clock those registers, then holds
``test_mode`` and ``scan_en`` at 0 and the sampled reset register
``reset_held`` at 1 by case analysis and asks for a timing path from the
pin ``rst_core_n`` to each such register's reset or set pin:

.. code-block:: text

   [check] sampled reset reset_held$_DFF_P_ held at 1
   [check] 4 memories, 463 input pins, 242 registers in their fan-in, through 2 clock gates
   [check] 242 registers drive the memories, 242 with a reset or set pin, 0 reached by the fall of rst_core_n
   [check] pass no register that drives a memory input is cleared by rst_core_n between clock edges

On release 1.2's synthesized partition the same query found 32 of 242
registers reached (``make test-check-macro-reset`` shows the check failing
on a netlist without the sampled reset).

Top
---

.. list-table:: Top stages
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (beside the partition)
     - about 60
   * - floorplan, grid and global placement
     - 23
   * - detailed placement
     - 212
   * - clock tree
     - 92
   * - global route, clock balancing and repair
     - 202
   * - detailed route and antenna repair
     - 3,098
   * - repair round after routing
     - 8,708
   * - fix stage
     - 6,193
   * - final database
     - 50

.. code-block:: text

   [flow] 20192 cells, 19016 without buffers, area 403544.710800 um2 with macros
   [flow] grt_before_repair overflow 0, report in build/dht_top/logs/grt_congestion.rpt
   [flow] grt balance: u_part0 registers at 3.752 ns, top registers from 3.646 to 3.855 ns
   [flow] grt balance: u_part1 registers at 3.765 ns, top registers from 3.646 to 3.855 ns
   [flow] grt balance: u_part2 registers at 3.787 ns, top registers from 3.646 to 3.855 ns
   [flow] grt balance: u_part3 registers at 3.769 ns, top registers from 3.646 to 3.855 ns
   [flow] grt overflow 0, report in build/dht_top/logs/grt_congestion_repair.rpt
   [flow] grt slow setup: worst slack 0.099 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.043 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack -0.837 ns, TNS -44.509 ns
   [flow] route fast hold: worst slack 0.027 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco copies: clk_pad_grt_2 sg13g2_dlygate4sd1_1 to sg13g2_buf_2
   [flow] eco copies: u_part0 registers at 3.642 ns, top registers 3.472 to 3.805 ns, middle 3.638 ns
   [flow] eco copies: u_part1 registers at 3.648 ns, top registers 3.472 to 3.805 ns, middle 3.638 ns
   [flow] eco copies: u_part2 registers at 3.656 ns, top registers 3.472 to 3.805 ns, middle 3.638 ns
   [flow] eco copies: u_part3 registers at 3.578 ns, top registers 3.472 to 3.805 ns, middle 3.638 ns
   [flow] eco: 62 cells added, wires of 158 nets taken off
   [flow] eco slow setup: worst slack -0.165 ns, TNS -0.254 ns
   [flow] eco fast hold: worst slack -0.049 ns, TNS -0.135 ns
   [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt
   [flow] fix: clk_core after 3 steps 3.728 to 3.972 ns, spread 0.244 ns
   [flow] fix_sized slow setup: worst slack 0.019 ns, TNS 0.000 ns
   [flow] fix_sized fast hold: worst slack 0.029 ns, TNS 0.000 ns
   [flow] fix: 32 cells added, wires of 95 nets taken off
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt
   [flow] final slow setup: worst slack 0.022 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.057 ns, TNS 0.000 ns

The route stage's setup figure (-0.837 ns) is the usual one before the
repair round, as in runs top-route-7 and top-route-9 (-0.801 and
-0.874 ns). After the repair round the worst setup paths run from
``u_trigger.u_link.word[0]`` to the link's ``trg_data`` register
(-0.165 ns, ``clk_link``) and the worst hold paths into ``u_cmd.word``
(-0.049 ns); the fix stage's sizing and 18 hold delays brought them to
+0.019 ns and +0.029 ns before its detailed route.

The repair round took 145 minutes, against 48 in release 1.2. Its
detailed route of 158 nets reached 54 markers at its eighth pass and then
spent 41 minutes on one tile of a guide-tile pass, on one thread; it ended
with 0 markers at its fifteenth. At the tenth pass its markers
(``build/dht_top/eco_drc.rpt-10.rpt``: shorts and Metal2 to Metal5
spacing) lay at x = 3171 to 3189 um, y = 1014 to 1048 um, among the
trigger merge unit's nets (``u_trigger.u_merge`` slot fields), 30 to 50 um
east of the spot where the router ground in releases 1.0 and 1.1 (x = 3139
to 3152 um, y = 1034 to 1051 um). The fix stage's detailed route again
ran slowly (152 markers at its seventh pass, 4 at its sixteenth) and ended
with 0 markers at 18:13 UTC; the final database reads setup +0.022 ns and
hold +0.057 ns on the flow's extraction.

Router hotspot census
---------------------

``make bin-census CENSUS_ODB=build/dht_top/detail_place.odb`` (cell
density and pins in 30 um bins over the band, ``flow/bin_census.tcl``; a
figure, not a check) on this run's placed top, for the bins around the
repair round's markers at pass 10:

.. code-block:: text

   [census] build/dht_top/detail_place.odb, bins of 30.0 um from y = 900.0 um
   [census] 5 bins with the most nets
   [census] x   3030 to   3060, y    990 to   1020: density  72.5% (rank 165 of 1370), 198 pins (rank 1), 141 nets (rank 1)
   [census] x   3150 to   3180, y   1020 to   1050: density  48.6% (rank 779 of 1370), 163 pins (rank 17), 132 nets (rank 2)
   [census] bins that touch x 3171 to 3189, y 1014 to 1048 um
   [census] x   3150 to   3180, y    990 to   1020: density  38.3% (rank 878 of 1370), 137 pins (rank 80), 122 nets (rank 14)
   [census] x   3150 to   3180, y   1020 to   1050: density  48.6% (rank 779 of 1370), 163 pins (rank 17), 132 nets (rank 2)
   [census] x   3180 to   3210, y    990 to   1020: density  40.9% (rank 864 of 1370), 152 pins (rank 37), 113 nets (rank 31)
   [census] x   3180 to   3210, y   1020 to   1050: density  34.8% (rank 897 of 1370), 123 pins (rank 130), 105 nets (rank 54)

The bins under the markers are among the least dense of the band, so a
placement density limit is not what they call for. One of them has the
second most distinct nets of the band. Of its 41 cells (fill and decap
left out) 40 are combinational gates with synthesized names, 5 of them
buffers, and one is a register of the merge unit
(``u_trigger.u_merge.merge_words[96]``); their nets carry synthesized
names, so the census does not say which unit's logic they are. The 20
markers of pass 10 (15 shorts and 5 spacing markers, 17 of them on
Metal2 and Metal3) lie in this window, between such nets and the merge
unit's slot fields (``u_trigger.u_merge.g_lane[3].g_slot[1].fields[10]``
and others). The densest bins (up to 99.8%) lie elsewhere, and none of
those 20 markers is in them.

The fix stage's router ground in the same neighbourhood: its 12 markers
at pass 10 (``build/dht_top/fix_drc.rpt-10.rpt``) lie at x = 3120 to 3180
um, y = 990 to 1050 um, and the full detailed route had none left by
then. The six bins from x = 3120 to 3210 um and y = 990 to 1050 um read:

.. code-block:: text

   [census] x   3120 to   3150, y    990 to   1020: density  42.1% (rank 856 of 1370), 154 pins (rank 34), 122 nets (rank 13)
   [census] x   3120 to   3150, y   1020 to   1050: density  33.5% (rank 906 of 1370), 126 pins (rank 116), 106 nets (rank 48)
   [census] x   3150 to   3180, y    990 to   1020: density  38.3% (rank 878 of 1370), 137 pins (rank 80), 122 nets (rank 14)
   [census] x   3150 to   3180, y   1020 to   1050: density  48.6% (rank 779 of 1370), 163 pins (rank 17), 132 nets (rank 2)
   [census] x   3180 to   3210, y    990 to   1020: density  40.9% (rank 864 of 1370), 152 pins (rank 37), 113 nets (rank 31)
   [census] x   3180 to   3210, y   1020 to   1050: density  34.8% (rank 897 of 1370), 123 pins (rank 130), 105 nets (rank 54)

The spot where the router ground in releases 1.0 and 1.1 (x = 3139 to
3152 um, y = 1034 to 1051 um) lies inside this patch too, on other
layouts. With 1.1 to 1.4 pins per net in a bin, most of the patch's nets
arrive from elsewhere. The candidates these figures leave are a lower
global-route capacity over the patch, so that the global router spreads
the arriving wires, or padding of the patch's cells; neither was tried.
On a bad window the census fails:
``make bin-census CENSUS_WINDOW="3139 100 3152 200"`` prints ``[census]
FAIL no bin touches the window`` and exits non-zero.

The session was stopped at 18:25 UTC, while the sign-off runs were
starting, and the build folder was kept. The next session linked it as
``build/`` again at commit b2b42bd (records only since 1ecd6f2); every
stage of both levels and the GDS of both read as up to date by their
content stamps, so nothing was laid out again.

Sign-off of both levels and the own checks
------------------------------------------

The first ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` (18:30
UTC, commit b2b42bd) failed the top: ``make`` ran the two levels' sign-off
side by side, the partition's run emptied ``build/signoff/dht_part`` at its
start, and the top's power, ir, drc, lvs and levels checks found no
``build/signoff/dht_part/report.json``:

.. code-block:: text

   ERROR power        0 of 1 items passed, 192 s
           error run: macro.report: there is no file build/signoff/dht_part/report.json
   SIGNOFF FAIL dht_top (not signed off): 25 passed; failed: power, ir, drc, lvs, levels, record; not applicable: frozen, rebuilt, faults

That run was stopped during its strict antenna deck. In earlier releases
the top's final stage ran long enough for the partition's sign-off to end
first. Commit 66d737b makes the top's sign-off step wait for the
partition's, and the same command at 66d737b (18:58 to 19:43 UTC) passed:

.. code-block:: text

   [signoff] signoff-dht_part ended with exit 0 after 734 s
   [signoff] signoff-dht_top started 19:10:46
   [signoff] signoff-dht_top ended with exit 0 after 837 s
   [signoff] every level and check passed

The partition read the same figures as in the first session's run (SIGNOFF
PASS in 30 checks, setup +0.397 ns, hold +0.085 ns, the same five
survivors). The top, after its record run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 678 s
           note: survivor 91 (control): rtl/dht_part.sv:100: u_part0.reset_held inverted
           note: survivor 110 (control): rtl/dht_lb_readout.sv:97: u_part1.u_lb_readout.held_valid[0] stuck at 0 as the condition of 'held_xing[1] <= accept_xing;', in the logic of u_part1.u_lb_readout.held_xing
   PASS  drc          3 of 3 items passed, 688 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  lvs          10 of 10 items passed, 695 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults

Top figures of the release run: setup +0.070 ns (slow, ``func``), hold
+0.078 ns (fast), 142.17 mW with each partition at its own 28.25 mW, cell
area 626,610 um2, 3.809 m of wire, 0 router violations, IR drop 0.038%
(VSS) and 0.044% (VDD), worst slew 1.061 ns (``_18598_/B``), worst
capacitance 593.3 fF against 600 fF (``wire2665/X``), coverage 99.7% of
lines and 98.1% of branches, mutants 100% and 90%. The record run wrote
the same 16 figures as the one made at 18:17 UTC in the first session, so
``runs/signoff.csv`` did not change.

.. list-table:: Own checks in the same ``make signoff``
   :header-rows: 1

   * - Check
     - Time (s)
     - Result
   * - ``make flat-timing``
     - 175
     - passes: setup +0.022 ns (func/slow, ``clk_link``, ``u_trigger.u_link.trg_data[18]``), hold +0.057 ns (func/fast and shift/fast, ``u_trigger.u_fifo.g_entry[0].words[80]``)
   * - ``make boundary-timing``
     - 149
     - passes: every boundary path within 7.1 ps of flat timing (limit 10 ps)
   * - ``make check-merge``
     - 276
     - passes: 4 copies, 32 of 32 layers, 316 of 316 shared cells equal
   * - ``make antenna-strict``
     - 1,256
     - passes: no gate over its limit in any class
   * - ``make scan-sim-part``
     - 20
     - passes: 8 chains of 461 or 462 flops shift; the capture step keeps 2,496 gated registers
   * - ``make scan-sim-top``
     - 722
     - passes: 8 chains of 2,536 to 2,542 flops shift; the capture step keeps 192 gated registers
   * - ``make xcheck``
     - 4
     - passes: 18 readout words and 4 candidates, no unknown control output
   * - ``make check-macro-reset-final``
     - 4
     - passes: 0 of 242 registers reached by the fall of ``rst_core_n``
   * - ``make check-targets``
     - 93
     - passes

.. code-block:: text

   [flat] clk_core top: 5485 registers from 3.516 to 3.744 ns, mean 3.623 ns
   [flat] clk_core u_part0: 3692 registers from 3.484 to 3.826 ns, mean 3.672 ns
   [flat] clk_core u_part1: 3692 registers from 3.495 to 3.839 ns, mean 3.684 ns
   [flat] clk_core u_part2: 3692 registers from 3.496 to 3.839 ns, mean 3.684 ns
   [flat] clk_core u_part3: 3692 registers from 3.422 to 3.766 ns, mean 3.611 ns
   [check] pass dht_part routed utilization 52.3% (cells 414521 um2, macros 438695 um2), target 52 +-1%
   [check] pass dht_part clk_core spread 0.340 ns, at most 0.415: 3692 registers from 1.903 ns (u_front.stage4_fields[18]$_DFF_P_) to 2.243 ns (u_front.u_window.g_entry[13].u_entry.g_slot[2].slot_data[14]$_DFF_P_), mean 2.089 ns
   [check] pass dht_top die 7394.4 x 1205.82 um, aspect ratio 6.132, target 5.5 to 6.5
   [check] pass dht_top clk_core spread 0.229 ns, at most 0.287: 5485 registers from 3.516 ns (u_fifo3.g_entry[2].stored[12]$_DFF_P_) to 3.744 ns (u_fifo0.g_entry[1].stored[4]$_DFF_P_), mean 3.623 ns
   [check] pass dht_top clk_link spread 0.021 ns, at most 0.372: 57 registers from 0.558 ns (u_trigger.u_link.trg_data[6]$_DFFE_PP_) to 0.579 ns (u_trigger.u_link.u_link_reset.stage2$_DFF_PN0_), mean 0.570 ns
   [check] pass IR drop on VDD across the levels 0.091%, limit 3.0%
   [check] pass IR drop on VSS across the levels 0.180%, limit 3.0%
   [check] pass current density dht_top VDD Metal1 worst 0.2284 mA/um against 1 (22.8%), 0.0594 mA at (3843.52, 1069.41), 0.260 um wide, from the pin, of 225426 segments (6813 sized by assumption)
   [check] target checks passed

The partition's clock spread reads 0.340 ns against 0.259 ns in release
1.2 (limit 0.415 ns), with its latest register in a window slot. The
cause of the difference was not traced.

The boundary check, largest optimism of the models per mode, corner and
kind (``build/boundary/check/summary.txt``):

.. code-block:: text

   mode   corner pin    check   opt_ps     model      flat  worst pin
   func   slow  input  setup     +5.6    5.7527    5.7471  u_part2/xing_num[5]
   func   slow  input  hold      +4.5    1.7410    1.7365  u_part3/scan_in[5]
   func   slow  output setup     +4.6    4.4989    4.4943  u_part2/scan_out[0]
   func   slow  output hold      +7.1    0.7136    0.7065  u_part3/rd_data[30]
   func   fast  input  setup     +4.6    6.7346    6.7300  u_part2/scan_in[0]
   func   fast  input  hold      +3.4    0.5833    0.5799  u_part1/scan_in[5]
   func   fast  output setup     +4.6    6.7346    6.7300  u_part1/scan_out[0]
   func   fast  output hold      +3.5    0.1627    0.1592  u_part0/clu_data[69]
   shift  slow  output hold      +6.9    0.7136    0.7067  u_part3/rd_data[30]
   [boundary] boundary timing passed, no path more than 10 ps optimistic in the model

