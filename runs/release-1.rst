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
