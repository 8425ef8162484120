release-4: build of commit e4a95f0, release 1.2
===============================================

This run lays the top out again on the partition views of commit e4a95f0,
which give each partition input a capacitance range (run model-3), and
signs both levels off at the release bars:

.. code-block:: text

   git clone ... && cd ... && ln -s /var/cache/dht/build-rel4 build
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1
   git pull (commits 1c4ab04 to 34d92a9: the top's views get the same ranges; records)
   make -o final-part -o final-top views

It is not a clean build. The build folder was a copy of run release-3's.
By their content stamps the partition's stages up to its GDS were up to
date, so its layout is release-3's to the byte; its three views ran again
(run model-3). The top's synthesis was up to date, and every top stage
from the floorplan on ran again, because each reads the partition's
views. ``make signoff`` started at 17:34 UTC.

Partition
---------

Sign-off at the release bars, 30 checks, after the record run (started
17:34 UTC, beside the top's layout):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  gatesim      24 of 24 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  lvs          12 of 12 items passed, 938 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff] signoff-dht_part ended with exit 0 after 1238 s

Record run: setup +0.532 ns, hold +0.043 ns, 28.227 mW, cell area
411,200 um2, the same as release-3 on the same layout. IR drop 0.151%
(VSS), worst slew 1.254 ns against 1.263 ns, mutants 90% and 90%.

Top
---

.. list-table:: Top stages
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid and global placement
     - 57
   * - detailed placement
     - 383
   * - clock tree
     - 182
   * - global route, clock balancing and repair
     - 316
   * - detailed route and antenna repair
     - 6,443
   * - repair round after routing
     - 2,898
   * - fix stage
     - 1,708
   * - final database, GDS stream and merge
     - 121

.. code-block:: text

   [flow] grt balance: u_part0 registers at 3.483 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part1 registers at 3.535 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part2 registers at 3.495 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part3 registers at 3.506 ns, top registers from 3.509 to 3.710 ns
   [flow] grt slow setup: worst slack 0.064 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.050 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco copies: clk_pad_107 sg13g2_buf_2 taken out
   [flow] eco copies: clk_pad_copy_1 sg13g2_buf_2 ahead of clk_tap_u_part3
   [flow] eco copies: u_part0 registers at 3.628 ns, top registers 3.439 to 3.732 ns, middle 3.585 ns
   [flow] eco copies: u_part1 registers at 3.566 ns, top registers 3.439 to 3.732 ns, middle 3.585 ns
   [flow] eco copies: u_part2 registers at 3.600 ns, top registers 3.439 to 3.732 ns, middle 3.585 ns
   [flow] eco copies: u_part3 registers at 3.602 ns, top registers 3.439 to 3.732 ns, middle 3.585 ns
   [flow] eco: 2 diodes placed at partition pins and at the gates they drive, 930 kept
   [flow] fix: clk_core before balancing 3.612 to 3.916 ns, spread 0.304 ns
   [flow] fix: clk_core after 2 steps 3.652 to 3.916 ns, spread 0.265 ns
   [flow] fix: 24 hold delays
   [flow] fix: 0 diodes placed at partition pins and at the gates they drive, 932 kept
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt
   [flow] final slow setup: worst slack 0.141 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.052 ns, TNS 0.000 ns

The global-route balancing ended as in release-3: it toggled
``clk_pad_grt_3`` between ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1``
(a step of 0.109 ns against the copies' band of 0.06 ns) and left the
copies at the window's lower edge; the repair round moved them with two
edits. Detailed routing took 107 minutes (113 in release-3), and its
stubborn-tile passes again ran longest.

Sign-off of the top at ``-j 8``, the record run first:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        39 of 39 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  lvs          10 of 10 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults
   [signoff] signoff-dht_top ended with exit 0 after 1339 s

Record run: setup +0.314 ns, hold +0.076 ns (+0.350 and +0.078 ns in
release-3), 141.85 mW, cell area 625,650 um2, 3.729 m of wire. The release
run reads a port skew of 0.083 ns, IR drop 0.042% (VDD), a worst slew of
1.073 ns and a worst capacitance of 523 fF (limits 1.263 ns and 600 fF,
from its ``max_slew.rpt`` and ``max_capacitance.rpt`` at func/slow),
mutants 100% and 95%. The worst setup path lies in the top's own trigger
lanes, as in flat timing below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - passes: setup +0.141 ns (func/slow, ``u_trigger.u_lane0.vertex_limit[77]``,
       a top path), hold +0.022 ns (func/fast and shift/fast)
   * - ``make boundary-timing``
     - passes: every boundary path within 8.3 ps of flat timing (limit 10 ps)
   * - ``make check-merge``
     - passes: 4 of 4 copies, 32 of 32 layers equal, 314 of 314 shared cells
   * - ``make antenna-strict``
     - passes: no gate over its limit in any class; the deck ran 1,475 s
   * - ``make scan-sim-part``, ``make scan-sim-top``
     - pass: every chain of both levels shifts
   * - ``make xcheck``
     - passes
   * - ``make check-targets``
     - passes: partition utilization 52.1%, spreads 0.259 ns (partition),
       0.251 ns (top ``clk_core``, at most 0.287), 0.024 ns (``clk_link``),
       each copy's flat register mean inside the top's window, IR drop
       summed 0.100% (VDD) and 0.191% (VSS), current density worst 19.9%,
       feed points current, no withdrawn macro

.. code-block:: text

   [signoff] every level and check passed

The boundary check, largest optimism of the models per mode, corner and
kind; the last column is release-3's largest figure of the same kind, at
whichever pin. The shift-mode setup rows (3.4 to 6.1 ps) are left out:

.. code-block:: text

   mode   corner pin    check   opt_ps     model      flat  worst pin                 release-3
   func   slow  input  setup     +6.1    4.9443    4.9382  u_part0/cfg_clu_tol[2]       +5.9
   func   slow  input  hold      +3.1    1.3258    1.3227  u_part3/cfg_clu_tol[4]      +25.7
   func   slow  output setup     +3.8    5.8532    5.8494  u_part0/clu_data[26]         +4.5
   func   slow  output hold      +8.3    0.8437    0.8354  u_part0/rd_data[23]         +12.0
   func   fast  input  setup     +3.3    6.4474    6.4441  u_part1/scan_in[7]           +3.3
   func   fast  input  hold      +4.3   -0.8839   -0.8882  u_part0/scan_in[0]          +13.4
   func   fast  output setup     +4.3    7.1619    7.1576  u_part0/clu_data[26]         +4.4
   func   fast  output hold      +3.2    0.2406    0.2374  u_part0/rd_data[23]          +8.4
   shift  slow  input  hold      +3.1    1.3258    1.3227  u_part3/cfg_clu_tol[4]      +16.8
   shift  slow  output hold      +8.3    0.8437    0.8354  u_part0/rd_data[23]         +12.0
   shift  fast  input  hold      +4.3   -0.8839   -0.8882  u_part0/scan_in[0]           +8.5
   shift  fast  output hold      +3.2    0.2406    0.2374  u_part0/rd_data[23]          +8.4
   [boundary] boundary timing passed, no path more than 10 ps optimistic in the model

The largest figure, 8.3 ps on the output ``rd_data[23]`` of ``u_part0``
in hold at the slow corner, leaves 1.7 ps to the limit. It was 7.8 ps on
release-3's top with the same views (run model-3); its cause was not
traced.

Flat timing's clock window (func mode, slow corner):

.. code-block:: text

   [flat] clk_core top: 5485 registers from 3.442 to 3.693 ns, mean 3.579 ns
   [flat] clk_core u_part0: 3690 registers from 3.563 to 3.822 ns, mean 3.663 ns
   [flat] clk_core u_part1: 3690 registers from 3.499 to 3.758 ns, mean 3.598 ns
   [flat] clk_core u_part2: 3690 registers from 3.532 to 3.792 ns, mean 3.632 ns
   [flat] clk_core u_part3: 3690 registers from 3.550 to 3.809 ns, mean 3.649 ns

Flat setup is 0.117 ns lower than release-3's (+0.258 ns) on a different
top path; the flow's own final figure (+0.141 ns) equals it, and the
sign-off command, on its own extraction, reads +0.314 ns.

Views
-----

After the sign-off make ended (21:41:57 UTC), the build's checkout was
moved to commit 34d92a9, which gives the top's hand-off views the same
capacitance ranges (commit 1c4ab04) and changes no layout stage's input.
``make -o final-part -o final-top views`` then wrote every view of both
levels and read the models back, with no violated endpoint at any corner
(21:53 UTC, exit 0). The partition's three views came out byte-equal to
those that the sign-off runs had read; the top's views are new.

.. code-block:: text

   [flow] gave 118 inputs a capacitance range, up to 14.78 fF wide; the largest equals the model's within 0.05 fF
   [flow] gave 163 inputs a capacitance range, up to 8.20 fF wide; the largest equals the model's within 0.05 fF
   [flow] dht_part slow setup worst slack 0.564 ns, 0 endpoints violated
   [flow] dht_part fast hold worst slack 0.132 ns, 0 endpoints violated
   [flow] dht_top slow setup worst slack 0.443 ns, 0 endpoints violated
   [flow] dht_top fast hold worst slack 0.250 ns, 0 endpoints violated
   [merge] merge check passed: 4 copies equal build/dht_part/final.gds
   [views] views of dht_part dht_top in build/views

The figures of ``doc/integration.rst`` (read-back, register arrivals,
insertion and boundary differences) are this build's. The widest range
of each level is at ``test_mode`` (8.2 fF at the top, 14.8 fF in the
partition); every other input ranges over 0.44 fF or less at the top and
2.0 fF or less in the partition.
