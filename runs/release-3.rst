release-3: build of commit ae33226, release 1.1
===============================================

This run builds both levels with the changes of commits b3f3753 (the
partition copies' clock placed on the extracted wires, a diode at every
top gate on a partition net after each repair) and ae33226 (the copies'
clock window judged on flat timing), on top of run antenna-2's diodes at
the partition inputs, and signs both levels off at the release bars:

.. code-block:: text

   git clone ... && cd ... && ln -s /var/cache/dht/build-rel3 build
   make views-part
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1
   make -o final-part -o final-top views

It is not a clean build. The build folder was seeded with the partition
and kit folders of run antenna-2's build. By their content stamps the
partition's synthesis, floorplan, grid, placement and tree stages were up
to date; its global route, detailed route and repair round ran again (389,
1,322 and 1,355 s), and their result equalled antenna-2's to the byte, so
the final, stream and GDS stages were up to date as well. Its three views
ran again, because the views stage now also writes the register readout.
The top was laid out from synthesis. ``make views-part`` ran on b3f3753;
``make signoff`` started at 12:42 UTC on b3f3753, and ae33226 came in at
about 13:10, before the own checks that it changes ran (flat timing and
the target check); it changes no stage's input.

Partition
---------

Sign-off at the release bars, 30 checks, after the record run:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  lvs          12 of 12 items passed, 670 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff] signoff-dht_part ended with exit 0 after 1152 s

Record run: setup +0.532 ns, hold +0.043 ns, 28.23 mW, cell area
411,199 um2. IR drop 0.151% (VSS), worst slew 1.254 ns against 1.263 ns,
mutants 90% and 90%.

Top
---

.. list-table:: Top stages
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 24
   * - floorplan, grid and global placement
     - 52
   * - detailed placement
     - 394
   * - clock tree
     - 174
   * - global route, clock balancing and repair
     - 295
   * - detailed route and antenna repair
     - 6,773
   * - repair round after routing
     - 2,174
   * - fix stage
     - 1,510
   * - final database, GDS stream and merge
     - 125

.. code-block:: text

   [flow] dht_part flops counted 1.915 ns behind the pin at the slow corner
   [flow] grt balance: u_part0 registers at 3.483 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part1 registers at 3.535 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part2 registers at 3.495 ns, top registers from 3.509 to 3.710 ns
   [flow] grt balance: u_part3 registers at 3.506 ns, top registers from 3.509 to 3.710 ns
   [flow] grt_repair: 0 diodes placed at partition pins and at the gates they drive, 932 kept
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco copies: u_part0 registers at 3.631 ns, top registers 3.438 to 3.729 ns, middle 3.584 ns
   [flow] eco copies: u_part1 registers at 3.667 ns, top registers 3.438 to 3.729 ns, middle 3.584 ns
   [flow] eco copies: u_part2 registers at 3.603 ns, top registers 3.438 to 3.729 ns, middle 3.584 ns
   [flow] eco copies: u_part3 registers at 3.486 ns, top registers 3.438 to 3.729 ns, middle 3.584 ns
   [flow] eco copies: clk_pad_copy_1 sg13g2_buf_2 ahead of clk_tap_u_part3
   [flow] eco copies: clk_pad_107 sg13g2_buf_2 taken out
   [flow] eco copies: 2 clock edits
   [flow] eco: 2 diodes placed at partition pins and at the gates they drive, 930 kept
   [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt
   [flow] fix: clk_core before balancing 3.607 to 3.912 ns, spread 0.306 ns
   [flow] fix: clk_core after 1 steps 3.637 to 3.912 ns, spread 0.276 ns
   [flow] fix: u_part0 registers at 3.630 ns, top registers 3.464 to 3.726 ns
   [flow] fix: u_part1 registers at 3.566 ns, top registers 3.464 to 3.726 ns
   [flow] fix: u_part2 registers at 3.604 ns, top registers 3.464 to 3.726 ns
   [flow] fix: u_part3 registers at 3.595 ns, top registers 3.464 to 3.726 ns
   [flow] fix: 16 hold delays
   [flow] fix: 0 diodes placed at partition pins and at the gates they drive, 932 kept
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt
   [flow] final slow setup: worst slack 0.258 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.060 ns, TNS 0.000 ns

The global-route balancing left the copies at the window's lower edge: it
toggled ``clk_pad_grt_3``, which serves all four copies, between
``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1`` in rounds 2 to 6, since
that step (0.109 ns) is wider than the copies' band of 0.06 ns, and its
last round ended on the smaller size. Detailed routing then moved the
copies later against the top's registers, as in run window-1, and the
repair round put them within 0.05 ns of the window's middle with two
edits. The fix stage left them there.

Detailed routing took 113 minutes, against 79 in release-2. Its first
pass's markers at the tenth iteration lay at x = 3139 to 3140 um, y = 1034
to 1037 um, the same spot as the 56 markers over which release-2's fix
stage ground (x = 3140 to 3152 um, y = 1043 to 1051 um). A VSS TopMetal1
strap runs there (x = 3139.9 to 3142.1 um) with its Metal4 keep-out
(3139.6 to 3142.4 um) and Metal5 via pads every 7.56 um, through the
trigger unit's cells at 81% local density (323 of 400 um2 in a 20 by 20 um
window of the global route's database). Why this strap and not the other
413 was not traced. The fix stage took 25 minutes.

Sign-off of the top at ``-j 8``, the record run first:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        39 of 39 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1402 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults
   [signoff] signoff-dht_top ended with exit 0 after 1665 s

Record run: setup +0.350 ns, hold +0.078 ns (+0.296 and +0.058 ns in
release-2), 141.85 mW, cell area 625,540 um2, 3.730 m of wire. The
release run reads a port skew of 0.127 ns, IR drop 0.042% (VDD), a worst
slew of 1.157 ns and a worst capacitance of 523 fF (limits 1.263 ns and
600 fF), mutants 100% and 95%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - passes: setup +0.258 ns (func/slow), hold +0.022 ns (func/fast and shift/fast)
   * - ``make boundary-timing``
     - **fails**: 5 pins read 12.0 to 25.7 ps better in the models than
       flat (limit 10 ps), see below
   * - ``make check-merge``
     - passes: 4 of 4 copies, 32 of 32 layers equal, 314 of 314 shared cells
   * - ``make antenna-strict``
     - passes: no gate over its limit in any class (top logic, partition
       input with the net from the top, partition logic, memory input);
       the deck ran 1,788 s
   * - ``make scan-sim-part``, ``make scan-sim-top``
     - pass: every chain of both levels shifts
   * - ``make xcheck``
     - passes
   * - ``make check-targets``
     - passes: partition utilization 52.1%, spreads 0.259 ns (partition),
       0.258 ns (top ``clk_core``, at most 0.287), 0.024 ns (``clk_link``),
       each copy's flat register mean inside the top's window, IR drop
       summed 0.100% (VDD) and 0.190% (VSS), current density worst 19.9%,
       feed points current, no withdrawn macro

Flat timing's clock window (func mode, slow corner):

.. code-block:: text

   [flat] clk_core top: 5485 registers from 3.431 to 3.689 ns, mean 3.573 ns
   [flat] clk_core u_part0: 3690 registers from 3.564 to 3.823 ns, mean 3.664 ns
   [flat] clk_core u_part1: 3690 registers from 3.499 to 3.758 ns, mean 3.598 ns
   [flat] clk_core u_part2: 3690 registers from 3.539 to 3.798 ns, mean 3.638 ns
   [flat] clk_core u_part3: 3690 registers from 3.526 to 3.785 ns, mean 3.625 ns

Every copy's mean lies inside the top's window, 0.025 to 0.091 ns under
its latest register. The repair round aimed them with the partition's
register mean at an ideal pin transition (1.8235 ns for this partition),
and flat timing reads them 0.03 to 0.06 ns later than that aim, as run
window-1 found for release-2 (plan, Clock trees and spread).

The boundary check:

.. code-block:: text

   [boundary] FAIL func slow: input u_part1/rst_core_n hold slack 1.8028 ns in the model, 1.7771 ns flat, 25.7 ps optimistic
   [boundary] FAIL func slow: output u_part1/scan_out[0] hold slack 1.7021 ns in the model, 1.6901 ns flat, 12.0 ps optimistic
   [boundary] FAIL func fast: input u_part2/rst_core_n hold slack 0.4951 ns in the model, 0.4817 ns flat, 13.4 ps optimistic
   [boundary] FAIL shift slow: input u_part0/scan_in[6] hold slack -2.0016 ns in the model, -2.0184 ns flat, 16.8 ps optimistic
   [boundary] FAIL shift slow: output u_part1/scan_out[0] hold slack 1.7021 ns in the model, 1.6901 ns flat, 12.0 ps optimistic
   [boundary] boundary timing FAILED with 5 errors, limit 10 ps

Release-2 read the same two pins of ``u_part1`` 4.1 ps (``rst_core_n``
hold) and 2.1 ps (``scan_out[0]`` hold) from flat timing; their setup
figures still agree within 2.2 ps. Two things changed at those pins: the
partition's input diodes of run antenna-2, and the copies' taps, whose
input now comes from different delay cells (``clk_pad_107`` was taken out
ahead of ``u_part1``'s tap; the taps' input transitions are 0.047 to
0.076 ns, inside the views' table of 0.02 to 0.33 ns). Which of them
moves the models was not traced. Every failing pin has at least 0.48 ns
of hold slack in the functional mode; the shift-mode figure of
``scan_in[6]`` is the boundary check's own pin budget, which reads
-2.0 ns in both views, while flat timing of the shift mode passes
(+0.186 ns at the slow corner).

Views
-----

``make -o final-part -o final-top views`` then wrote every view of both
levels from this build and read the models back, with no violated
endpoint at any corner (17:02 UTC, exit 0):

.. code-block:: text

   [flow] dht_part slow setup worst slack 0.564 ns, 0 endpoints violated
   [flow] dht_part fast hold worst slack 0.134 ns, 0 endpoints violated
   [flow] dht_top slow setup worst slack 0.461 ns, 0 endpoints violated
   [flow] dht_top fast hold worst slack 0.231 ns, 0 endpoints violated
   [views] views of dht_part dht_top in build/views

The figures of ``doc/integration.rst`` were not brought up to this build;
they are release-2's.
