release-6: memory clock branches and the link reset's drop window
==================================================================

This run lays the partition out again with each memory clock pin on a
branch of its own (commit 60446c2) and the repeated slew round of the
repair stage (commit 15f78a4), and signs the partition off at the release
bars. It also records the bench's hold on the link reset's drop window
(commit 21e0166).

.. code-block:: text

   ln -s /var/cache/dht/build-r7 build      (a new, empty folder)
   make place-part; make cts-part           (commit 042d9fb, then the new tree)
   make views-part                          (60446c2's inputs)
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1   (60446c2; partition FAIL)
   -- a second checkout at 877838a, build folder build-pfix --
   copy of build-r7's kit and partition; make views-part (repair stage and on)
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1

The build folder of release 1.3 was gone at the start of this session, so
every stage ran anew. Commits 15f78a4 and 877838a change no input of the
partition's stages before its repair stage (``flow/dht_part/eco.tcl``), so
the second checkout took the first build's partition up to the detailed
route, and its content stamps held every stage up to there as up to date.

Memory clock pins
-----------------

In release 1.3 each memory clock pin hung directly on a buffer of the
tree. One ``sg13g2_buf_8`` at x = 678 um drove both the TOF memory's pin
(x = 1416 um) and the walk memory's (x = 113 um), and the routed
partition read 0.353 and 0.340 ns of transition there at func/slow
against the SDC's clock limit of 0.3294 ns. The sign-off command judges
transitions against the data limit only (``timing.max_slew_ns``), so
its electrical check passed.

The tree stage now gives each pin a chain of ``sg13g2_buf_8``, one every
400 um or less, from a tree buffer chosen by its arrival plus 0.16 ns a
stage, so that the pin is reached about 0.5 ns before the register mean:

.. code-block:: text

   [flow] u_front.u_correction.u_walk.u_macro clocked from clkbuf_leaf_17_clk_core through 2 buf_8 over 576 um
   [flow] u_lb0.u_macro clocked from clkbuf_leaf_5_clk_core through 1 buf_8 over 377 um
   [flow] u_lb1.u_macro clocked from delaybuf_5_clk_core through 2 buf_8 over 528 um
   [flow] u_tof.u_macro clocked from clkbuf_leaf_9_clk_core through 2 buf_8 over 584 um

On the routed partition (``make check-targets``' own reading, slow corner,
extracted wires) the four pins read 0.039 to 0.042 ns of transition and
arrive 0.483 to 0.583 ns before the register mean, and the check's new
clock transition item passes:

.. code-block:: text

   [check] pass dht_part clk_core spread 0.266 ns, at most 0.415: 3692 registers from 1.974 ns (u_front.stage4_fields[18]$_DFF_P_) to 2.240 ns (u_front.u_window.g_entry[14].u_entry.g_slot[3].slot_data[25]$_DFF_P_), mean 2.095 ns
   [check] pass dht_part clock transition: 0 of 6876 clock pins over 0.3294 ns, worst 0.2098 ns at clkbuf_0_u_front.u_window.g_entry[14].u_entry.g_slot[3].slot_clock/A
   [check] pass u_front.u_correction.u_walk.u_macro clock at 1.612 ns, 0.483 ns ahead of the register mean
   [check] pass u_lb0.u_macro clock at 1.594 ns, 0.500 ns ahead of the register mean
   [check] pass u_lb1.u_macro clock at 1.511 ns, 0.583 ns ahead of the register mean
   [check] pass u_tof.u_macro clock at 1.581 ns, 0.513 ns ahead of the register mean

On a copy of the thinned partition of ``make test-check-targets`` whose
first walk-branch buffer is swapped to an ``sg13g2_buf_1``, the item fails
(run by hand with the scripts of that target, before the top existed):

.. code-block:: text

   [check] FAIL dht_part clock transition: 2 of 5911 clock pins over 0.3294 ns, worst 0.4105 ns at clkmem_0_2/A (clkmem_0_1/X 0.4101, clkmem_0_2/A 0.4105)

Repair stage
------------

The first build (commit 60446c2, build-r7) failed the partition's sign-off
in one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 221 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_front.u_window.g_entry[9].u_entry.g_slot[2].u_gate.u_icg/GATE 1.277 ns (at most 1.263), _14227_/Y 1.276 ns (at most 1.263)

The repair stage had sized ``_14227_`` up to ``sg13g2_nor4_2`` in its one
round on the extracted wires, and the flow then read 1.263 ns at its
output. The round now repeats on each new extraction, up to three times,
and a driver at its largest size gets a buffer (commit 15f78a4):

.. code-block:: text

   [flow] eco: round 1, 5 drivers over 95% of the 1.263 ns transition limit
   [flow] eco: round 2, 6 drivers over 95% of the 1.263 ns transition limit
   [flow] eco: _14227_/Y over its limit has no stronger size, buffered beside it
   [flow] eco: round 3, 1 drivers over 95% of the 1.263 ns transition limit
   [flow] eco: 12 drivers sized up and 8 buffered on the extracted wires
   [flow] eco: 0 router markers, see build/dht_part/eco_drc.rpt
   [flow] final slow setup: worst slack 0.339 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.032 ns, TNS 0.000 ns

The third round's edits were extracted and timed, but the flow did not
read their transitions again; the sign-off command's electrical check
does.

.. list-table:: Partition stages (8 threads from the tree on)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 11
   * - floorplan, grid, global placement
     - 26
   * - detailed placement
     - 26
   * - clock tree
     - 30
   * - global route and repair
     - 154
   * - detailed route
     - 662
   * - repair stage, three slew rounds with their detailed routes
     - 1,430
   * - final database and GDS
     - 40

Partition sign-off
------------------

At the release bars, commit 877838a, build-pfix, 22:47 to 23:01 UTC:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 351 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  lvs          12 of 12 items passed, 618 s
   PASS  drc          3 of 3 items passed, 549 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 640 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record run: setup +0.465 ns, hold +0.053 ns (fast corner), 28.253 mW, cell
area 415,414 um2, utilization 52.33%, 1.335 m of wire. The release run
reads IR drop 0.14% (VSS) and 0.046% (VDD), a worst slew of 1.073 ns
against 1.263 ns (``wire541/A``), a clock skew of 0.267 ns, a port skew of
0.111 ns, and mutants 93.3% (28 of 30) and 85% (17 of 20), with the same
five survivors as release 1.3 (5, 26, 92, 95, 98; README).

Link reset drop window
----------------------

``test=link_reset`` now releases ``rst_link_n`` 13 cycles after its fall
(12 before), so that the entries of its one-candidate crossings are judged
one, four and seven cycles after the release, and the model holds the
specification's window (Interface, Link reset): an entry judged from four
cycles after the fall to four cycles after the release must not be sent,
the fifth may be, and later ones must be. Before, the model took every
entry judged up to 14 cycles after the release as optional.

A copy of the project with ``rtl/dht_trigger_link.sv`` line 89 changed to
``link_active <= link_armed || !stop;`` (the link side then joins in the
cycle after it arms) passed every CI test before this change. On that copy
the FIFO is writable from four cycles after the release whenever the
release lands 10 ps before a ``clk_link`` edge, against five or six cycles
in the design (Icarus runs of the bench over 13 link phases with the
release 10 ps early and late, made by hand). With the new case, the
sign-off command's bench check on the copy fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 18 s
           fail run/test=link_reset: BENCH FAIL, after: error: trigger entry 47 candidate 0 at 4699.271 ns: got 09fc8b16, expected 0a00301b

and so do the extra runs at 1030 and 6228 ps with the release 10 ps early
(Icarus). The design passes all seven ``link_reset`` runs, and CI
(``.ci/run`` at commit 21e0166, empty HOME, clean clone) passed in 10
minutes with the bench, coverage and mutant checks at both levels.

Top
---

Two top runs were started and neither reached its sign-off before the
session stopped:

- In build-r7 (commit 60446c2), on the partition whose sign-off failed
  above: detailed route 5,239 s, repair round 5,149 s. Its fix stage read
  setup -0.038 ns after sizing (flow), and the run was stopped in that
  stage's detailed route at 01:52 UTC, since its partition cannot be
  released.
- In build-pfix (commit 877838a), on the partition signed off above:

  .. code-block:: text

     [flow] grt balance: u_part0 registers at 3.670 ns, top registers from 3.638 to 3.843 ns
     [flow] grt slow setup: worst slack 0.090 ns, TNS 0.000 ns
     [flow] grt fast hold: worst slack 0.045 ns, TNS 0.000 ns
     [flow] route slow setup: worst slack -0.759 ns, TNS -37.488 ns
     [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
     [flow] eco copies: u_part3 registers at 3.617 ns, top registers 3.446 to 3.846 ns, middle 3.646 ns
     [flow] eco slow setup: worst slack -0.161 ns, TNS -0.568 ns
     [flow] eco fast hold: worst slack 0.006 ns, TNS 0.000 ns
     [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt

  Detailed route 3,525 s, repair round 6,052 s (both beside the other
  run). Its fix stage was running when the session stopped; the repair
  round's database (``build/dht_top/eco.odb`` of that folder) is the last
  one saved.

On the first run's top after global routing, the worst of 9,087 clock pins
read 0.145 ns against the 0.3294 ns limit (placement parasitics, a reading
by hand with the query of the clock transition check).
