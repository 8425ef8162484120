release-2: clean build of commit 11ea35f, release 1.0
======================================================

This run builds both levels from a fresh clone with an empty build folder
and signs them off at the release bars:

.. code-block:: text

   git clone ... && cd ... && ln -s /var/cache/dht/build-rel2 build
   make views-part
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1
   make -o final-part -o final-top views

The partition's stages were started at 04:46 UTC on commit 7632edb. At about
04:50 the clone moved to commit 11ea35f, which changes only the top's
global-route stage, the flat timing check and the Makefile's flat targets,
none of them an input of a partition stage, so every partition stage ran
once, on the same inputs at both commits. ``make signoff`` then ran on
11ea35f from 05:36, found the partition's stages up to date by their
content stamps, and laid the top out from synthesis. The partition's
routing ran on 8 threads and the rest on 4, the top's routing, repair
round and fix stage on 8.

Partition
---------

.. list-table:: Partition stages
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 19
   * - floorplan, grid, global and detailed placement
     - 91
   * - clock tree
     - 56
   * - global route and repair
     - 356
   * - detailed route and antenna repair
     - 1,083
   * - repair round after routing
     - 1,244
   * - final database, GDS stream and prefix
     - 58
   * - three timing views and the abstract
     - 104

.. code-block:: text

   [flow] final slow setup: worst slack 0.401 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.026 ns, TNS 0.000 ns

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  drc          3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 985 s
   PASS  lvs          12 of 12 items passed, 1023 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff] signoff-dht_part ended with exit 0 after 1384 s

The partition's figures are those of run pspread-1, whose repair-round
balancing is in this build: the record run gives setup +0.499 ns and hold
+0.047 ns (+0.457 and +0.043 ns in release-1), cell area 411,709 um2 and
28.24 mW.

Top
---

.. list-table:: Top stages
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 26
   * - floorplan, grid and global placement
     - 133
   * - detailed placement
     - 429
   * - clock tree
     - 188
   * - global route, clock balancing and repair
     - 355
   * - detailed route and antenna repair
     - 4,725
   * - repair round after routing
     - 1,790
   * - fix stage
     - 7,956
   * - final database, GDS stream and merge
     - 95

.. code-block:: text

   [flow] grt balance: u_part0 registers at 3.664 ns, top registers from 3.577 to 3.781 ns
   [flow] grt balance: u_part1 registers at 3.703 ns, top registers from 3.577 to 3.781 ns
   [flow] grt slow setup: worst slack 0.164 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.050 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt
   [flow] fix: clk_core before balancing 3.687 to 3.985 ns, spread 0.298 ns
   [flow] fix: clk_core after 1 steps 3.721 to 3.985 ns, spread 0.264 ns
   [flow] fix: 14 hold delays
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt
   [flow] final slow setup: worst slack 0.209 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.013 ns, TNS 0.000 ns

With the taps balanced on the global routes, the fix stage found the
registers within 0.298 ns (0.634 ns in release-1) and needed one step.
Detailed routing took 79 minutes (125 in release-1). The first pass
started from about 19,000 markers as before, and the antenna repair after
it put in 61 diodes. The fix stage took 2 hours 13 minutes, against 10 minutes in release-1: its
reroute spent 35 and 21 minutes in two passes over the same 56 markers,
and most of an hour in the router's last pass on them, before it cleared
them. Where those markers lie was not
traced.

Sign-off of the top at ``-j 8``, first the record run and then the
release:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  electrical   19 of 19 items passed, 224 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults
   [signoff] signoff-dht_top ended with exit 0 after 1490 s

The record run gives setup +0.296 ns and hold +0.058 ns (+0.352 and
+0.049 ns in release-1), 141.93 mW, cell area 626,590 um2 and 3.736 m of
wire. The release run reads a register skew of 0.273 ns, a port skew of
0.087 ns and an IR drop of 0.042%. At the release bars the top's mutants
read 100% and 95% in control logic, the partition's 90% and 90%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - passes: setup +0.209 ns (func/slow), hold +0.018 ns (func/fast and shift/fast), against the top's own register mean (run flat-ref-1)
   * - ``make boundary-timing``
     - passes: every boundary path within 8.7 ps of flat timing (output hold, ``u_part1/clu_data[69]``, slow), 5.6 ps at the fast corner
   * - ``make check-merge``
     - passes: 4 of 4 copies and 314 of 314 shared cells equal
   * - ``make antenna-strict``
     - fails: 2 gates over 200, 252.1 at ``u_part0/hold7543`` (behind a north-edge input, Metal4) and 200.6 at ``u_trigger.u_lane2.vertex_copy[183]`` (top logic); the partition's logic and memory inputs pass
   * - ``make scan-sim-part``, ``make scan-sim-top``
     - pass
   * - ``make xcheck``
     - passes
   * - ``make check-targets``
     - fails on three partition copies: the flop means of ``u_part0``, ``u_part1`` and ``u_part2`` (3.879, 3.883, 3.810 ns) lie after the top's latest register (3.750 ns); spreads pass (partition 0.281 ns, top ``clk_core`` 0.243 ns, ``clk_link`` 0.025 ns), as do outline, channels, pins, current density (worst 19.9%) and withdrawn cells

.. code-block:: text

   [check] FAIL u_part0 registers from 3.761 to 4.042 ns, mean 3.879 ns (1.832 ns at the pin), top registers from 3.507 to 3.750 ns
   [check] pass dht_top clk_core spread 0.243 ns, at most 0.287: 5485 registers from 3.507 ns (u_config.g_vertex[1].stored[11]$_DFF_PN0_) to 3.750 ns (u_trigger.u_fifo.g_entry[3].words[86]$_DFF_P_), mean 3.641 ns
   [signoff] finished 2026-12-24 10:50:43 UTC

The global-route stage counted each copy at its pin plus the view's clock
tree path (1.990 ns), which lies 57 ps under this partition's own register
mean (2.047 ns). The step put the copies at 3.66 to 3.70 ns within 3.577 to
3.781 ns on the global routes, and on the extracted wires after the fix
stage the top's registers lay 0.07 ns earlier while the copies did not
move. ``make signoff`` ended at 10:50, 6 hours 4 minutes after the first
stage started, and failed on the two own checks above.

Views
-----

``make -o final-part -o final-top views`` ran beside the sign-off runs and
wrote every view of both levels into ``build/views``. The read-back of the
models found no violated endpoint at any corner (for example the top at
the slow corner: setup +0.442 ns, hold +0.669 ns). The clock arrivals it
printed are in the integration notes.

Differences from release-1
--------------------------

The partition differs from release-1 by the repair round's tree balancing
of run pspread-1. The top differs by the balancing on the global routes
(runs spread-2 and spread-3), the fix stage's buffering of drivers near
their slew limit, and the partition's model-2 views. Flat timing's port
reference (run flat-ref-1) changes the check, not the layout. The
partition diodes of run antenna-2 came into the flow after this build and
are not in release 1.0.

Not run
-------

The typical corner was not timed flat or in the boundary check. Metal fill
was not inserted. The run times of the top's detailed route and fix stage
were not looked into beyond the router's own iteration lines.
