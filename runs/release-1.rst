release-1: the first clean build from an empty build folder
===========================================================

This run builds both levels from a fresh clone with an empty build folder,
as a release must be built:

.. code-block:: text

   git clone ... && cd ... && ln -s /var/cache/dht/build-rel build
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1

The first start (commit a0facc1, 22:47 UTC) asked for ``--release
--record`` in one run, which the sign-off command refuses ("CI and
releases compare figures with the record; write it in a run of your
own"), so the partition's sign-off step ended in 2 s. The chain was
stopped at 23:50 during the top's global route and started again on
commit ecba749, which records each level's figures in a run of its own
ahead of the release run. Both commits change only the Makefile's
``signoff`` target, and every finished stage was kept by its content
stamp, so the layout stages ran once. The top's global route ran twice
(the first was stopped), on the same inputs.

Partition
---------

The partition came out exactly as in run route-7, which was built stage by
stage in an older build folder: every recorded figure is equal, to the
last digit that ``runs/signoff.csv`` holds (setup +0.45725 ns, hold
+0.043096 ns, cell area 411,526 um2, wire length 1,300,697 um), so the
record run left ``runs/signoff.csv`` unchanged.

.. list-table:: Partition stages (8 threads for routing, 4 elsewhere)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 12
   * - floorplan, grid, global and detailed placement
     - 67
   * - clock tree
     - 45
   * - global route and repair
     - 299
   * - detailed route and antenna repair
     - 1,049
   * - repair round after routing
     - 1,414
   * - final database, GDS stream and prefix
     - 55
   * - three timing views and the abstract
     - 77

Sign-off at ``-j 4``, first the record run and then the release:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dht_part (not signed off): 10 passed; not applicable: record; ...

   PASS  drc          3 of 3 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff] signoff-dht_part ended with exit 0 after 1324 s

At the release bars the partition's mutants read 27 of 30 and 18 of 20 and
its coverage 99.3% of lines and 96.5% of branches, since the testbench on
the partition's own pins is an extra bench and does not count there.

Top
---

The top was laid out once, from the floorplan, on the partition's final
views (run top-route-9 had reached detailed routing on an earlier set).

.. list-table:: Top stages (8 threads for routing and repair, 4 elsewhere)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 19
   * - floorplan, grid and global placement
     - 41
   * - detailed placement
     - 360
   * - clock tree
     - 179
   * - global route and repair
     - 307
   * - detailed route and antenna repair
     - 7,525
   * - repair round after routing
     - 2,996
   * - fix stage
     - 625
   * - final database, GDS stream and merge
     - 117

.. code-block:: text

   [flow] placed 932 diodes at partition pins and at the gates they drive
   [flow] grt slow setup: worst slack 0.115 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.035 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt
   [flow] fix: clk_core before balancing 3.530 to 4.164 ns, spread 0.634 ns
   [flow] fix: clk_core after 4 steps 3.613 to 4.028 ns, spread 0.415 ns
   [flow] fix: 28 hold delays
   [flow] final slow setup: worst slack 0.172 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.007 ns, TNS 0.000 ns

Detailed routing took 2 hours 5 minutes, against about 20 minutes in run
top-route-9. The global route's antenna repair found 74 nets and put in
187 diodes (19 nets and 24 diodes in top-route-9), the first detailed
route started from 19,398 markers and took 63 minutes, and a second
route after 69 more diodes spent about 10 minutes on each of several
single-threaded passes over 32 shorts and spacing markers on Metal2 to
Metal5 before it cleared them. The repair round's detailed route ground
the same way for about 40 minutes. Where those markers lay, and why the
final views give so many more antenna nets, was not traced.

The top's sign-off
------------------

The record run (``--record --only`` on the checks that give the recorded
figures, ``-j 8``) wrote 16 figures to ``runs/signoff.csv``: setup
+0.352 ns, hold +0.049 ns, 141.98 mW, cell area 629,340 um2, wire length
3,756,000 um. The release run that followed fails on one net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 212 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _21312_/A0 1.334 ns (at most 1.263), _21311_/Y 1.334 ns (at most 1.263)
   PASS  slack        39 of 39 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  rtl          6 of 6 items passed, 651 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1077 s

``_21311_`` is a ``sg13g2_nand4_1``, which has no stronger size, driving
73 fF of wire to a mux on the trigger link's ``trg_data[6]`` path (slack
+0.432 ns at the slow corner). The fix stage had listed it ("near its
slew limit has no stronger size") and left it, because it gave a buffer
only to a flop near its capacitance limit and only on a path with 0.5 ns
of slack.

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - fails: hold -0.038 ns at func/fast and shift/fast on ``u_cmd.word[12]``, a ``cmd_data`` input path; setup met
   * - ``make boundary-timing`` (the check of commit ecba749)
     - fails: 84.4 ps output hold at slow, as in run top-route-9
   * - ``make check-merge``
     - passes: 4 of 4 copies, 32 of 32 layers, 314 of 314 shared cells equal

Flat setup is +0.172 ns at func/slow. The flat hold miss is on an input
port path. ``constraints/dht_top.sdc`` counts its port delays from the
register whose clock arrives nearest the mean (``at_mean_arrival``), and
in flat timing that mean and that register include the partitions' own
registers. At func/fast the reference was
``u_part1/.../slot_data[11]`` at 1.386 ns, so ``cmd_data[12]`` arrived at
``u_cmd.word[12]`` at 1.524 ns against a hold requirement of 1.562 ns.
The flow and the sign-off command time the top with the partitions'
models, pick another reference and read the same path with positive slack
(the fix stage gave hold delays to nine other ``u_cmd.word`` bits, whose
flow slack was under 0.06 ns). In run top-route-9 the same path family
read +0.006 ns flat.
   * - ``make antenna-strict``
     - fails: 7 cells over 200, five behind ``u_part0``'s north-edge inputs (248.0 at ``hold7520`` to 210.3, Metal4) and two in the top's logic (200.5, 200.0); memory inputs and the partition's own logic pass
   * - ``make scan-sim-part``, ``make scan-sim-top``
     - pass
   * - ``make xcheck``
     - passes
   * - ``make check-targets``
     - fails on the clock spreads only: partition 0.417 ns (limit 0.415), top ``clk_core`` 0.397 ns (limit 0.287)

.. list-table:: Sign-off steps (``build/signoff_steps``)
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Time (s)
   * - partition record and release runs, ``-j 4``
     - 23:51, 00:13
     - 1,324
   * - top record and release runs, ``-j 8``
     - 03:04, 03:30
     - 1,577
   * - flat timing, boundary check, merge check
     - 03:04, 03:21
     - 1,069
   * - strict antenna deck
     - 03:21, 03:48
     - 1,592
   * - scan-shift simulations, four-state check
     - 03:48, 03:53
     - 276
   * - target check
     - 03:52, 03:56
     - 199

The top's release run took 26 minutes, its DRC 1,290 s against 5,860 s
in run top-route-9. ``make signoff`` ended at 03:56, 5 hours 9 minutes
after the first start, and failed on the top's sign-off and on the four
own checks above.

The slew fix
------------

The fix stage now gives a buffer to every driver with no stronger size
near its slew limit, whatever its slack, and still to a flop near its
capacitance limit only with 0.5 ns of slack (commit of this record). Run
on a copy of this build from its ``eco.odb`` (the stages before were
kept by their stamps), it buffered 8 drivers, ``_21311_`` among them:

.. code-block:: text

   [flow] fix: 8 drivers with no stronger size buffered
   [flow] fix slow setup: worst slack 0.181 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.020 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  routing      6 of 6 items passed, 263 s

A full release run on that copy (``signoff run signoff/dht_top.toml
--release -j 11``, with the partition's release report of this build and
the figures recorded above) then passes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 182 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  lvs          10 of 10 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults

It reads setup +0.361 ns, hold +0.062 ns, 141.99 mW, IR drop 0.042%, port
skew 0.037 ns and cell area 629,533 um2. This is an incremental build
(the fix stage and those after it rerun on the clean build's repair
round), so it is no release. The fix stage's comment was reworded after
this copy was built, without a change to its commands. The own checks
were not run on this copy.
