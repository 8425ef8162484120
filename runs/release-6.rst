release-6: memory clock branches, the link reset's drop window, release 1.4
===========================================================================

This run lays the partition out again with each memory clock pin on a
branch of its own (commit 60446c2) and the repeated slew round of the
repair stage (commit 15f78a4), lays the top out on it with the new clock
trim stage (commits 0bfa60c and d326497), and signs both levels off at the
release bars: release 1.4. It also records the bench's hold on the link
reset's drop window (commit 21e0166).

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
clock transition item passes (its output before commit 643de37, which
adds the shift mode and names the mode on each line):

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

The top was laid out on the partition signed off above, in build-pfix. Its
run at commit 877838a reached the fix stage before the session stopped; the
next session took it up from there in a checkout at commit e639237, whose
stage inputs are those of 877838a:

.. code-block:: text

   ln -s /var/cache/dht/build-pfix build
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1    (e639237, fix stage on; stopped in its own checks)
   make trim-top                                            (0bfa60c's inputs)
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1    (0bfa60c; stopped in its own checks)
   make trim-top; make final-top                            (d326497's inputs)
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1    (d326497)
   make -o final-part -o final-top views
   make picture-final

A second top run, in build-r7 on the partition that failed its sign-off
above, was stopped in its fix stage (setup -0.038 ns after sizing), since
that partition cannot be released. The stages of this run up to the
repair round ran in the first session (detailed route 3,525 s, repair
round 6,052 s, beside the other run):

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

The fix stage ran again from the repair round's database in this session
and took 6,699 s. Its first detailed route needed 13 passes: from the
seventh pass on, one tile at x = 3,178 to 3,181 um, y = 1,017 to
1,027 um (the known spot, README) took about 10 minutes a pass, at 75, 69,
68 and 64 markers, before the eleventh pass left one marker and the
thirteenth none. One antenna round followed.

.. code-block:: text

   [flow] fix: clk_core before balancing 3.619 to 4.035 ns, spread 0.416 ns
   [flow] fix: clk_core after 2 steps 3.702 to 4.015 ns, spread 0.313 ns
   [flow] fix_repaired slow setup: worst slack 0.054 ns, TNS 0.000 ns
   [flow] fix: 21 hold delays
   [flow] fix slow setup: worst slack 0.065 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.054 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

Clock trim
----------

The sign-off command passed this top in all 31 checks (setup +0.231 ns,
hold +0.076 ns), but ``make check-targets`` failed it on one item:

.. code-block:: text

   [check] FAIL dht_top clk_core spread 0.298 ns, at most 0.287: 5485 registers from 3.494 ns (u_trigger.u_lane3.vertex_copy[34]$_DFF_P_) to 3.792 ns (u_trigger.u_fifo.g_entry[1].words[119]$_DFF_P_), mean 3.641 ns

The fix stage balances on its own measure (the late arrival, with the slow
and fast corners in one session) and had stopped at 0.313 ns there, since
no step of a delay cell narrowed it further. The 597 registers behind
``clk_pad_108`` (``sg13g2_dlygate4sd2_1``) came first, at 3.494 to
3.601 ns; the last were small gated groups of the trigger FIFO behind
``sg13g2_buf_2`` cells, at 3.766 to 3.792 ns. A what-if on the routed
database, made by hand, found that no single step of a ``clk_pad`` delay
cell narrowed the spread by more than 1.1 ps, since a step on a branch at
either end moved it by 79 ps or more, while one smaller buffer on
``clk_pad_108``'s branch moved it by 20 to 34 ps (``clkbuf_regs_3_`` as
``sg13g2_buf_4`` by 34 ps, with the worst setup and hold slack unchanged
at the slow and fast corners in both modes).

The trim stage (commit 0bfa60c, ``flow/dht_top/trim.tcl``) does this in
the flow. It reads the fixed top with the slow corner alone, measures the
spread as the check does, and sizes down, one buffer a step, the buffer on
the branches of the registers within 15 ps of either end that narrows the
spread most without lowering the slow setup slack, until the spread is
20 ps under the limit. It then routes the buffers' nets again:

.. code-block:: text

   [flow] trim: clk_core from 3.494 to 3.792 ns, spread 0.298 ns, aim 0.267 ns
   [flow] trim: clk_trunk_23 sg13g2_buf_16 to sg13g2_buf_8, clk_core from 3.514 to 3.788 ns, spread 0.274 ns, slow setup 0.065 ns
   [flow] trim: clkbuf_0_clk_tap_tap2_clk_regs sg13g2_buf_8 to sg13g2_buf_4, clk_core from 3.541 to 3.788 ns, spread 0.247 ns, slow setup 0.065 ns
   [flow] trim: 2 buffers resized, wires of 4 nets taken off
   [flow] trim: 0 router markers, see build/dht_top/trim_drc.rpt

The stage took 358 s; its detailed route ended with no marker after two
passes, and the antenna check found no violation. The final stage then
read setup +0.065 ns (slow) and hold +0.054 ns (fast), as before the trim.
The sign-off command passed the trimmed top in all 31 checks at the
release bars, with the same setup and hold slack.

Strict antennas
---------------

``make antenna-strict`` then failed the trimmed top on one gate (the deck
took 1,924 s):

.. code-block:: text

   [antenna] FAIL top logic: 205.4 (Ant.b_Metal2) at hold9611 (4673.97, 995.15)

``hold9611`` is a hold buffer on ``u_part2/clu_data[45]``, a partition
output. The partition-edge rule of the top's stages keeps the diode that
stands 57 um away (``partition_diode_559``), but the deck counts no diode
on the gate's Metal2 piece (``has_diode`` 0) and reads a Metal2 ratio of
201.5 on it, so that piece reaches the diode only through a higher metal. The
run before the trim had not reached this check (it was stopped in it), so
whether the fix stage's top had the same gate over was not read; the trim
rerouted only clock nets 3,700 um west of it.

Commit d326497 gives the trim stage a list of gate pins that the strict
deck failed (``flow/dht_top/antenna_gates.txt``, written by hand from the
report above) and seats a diode beside each, legalized with every other
cell held, then routes its net again with the resized buffers' nets:

.. code-block:: text

   [flow] trim: trim_diode_1 beside hold9611/A on part_clu_data\[205\]
   [flow] trim: trim_diode_1 at (4689.28, 984.52) um
   [flow] trim: 2 buffers resized, 1 diodes placed, wires of 5 nets taken off
   [flow] trim: 0 router markers, see build/dht_top/trim_drc.rpt

The legalizer found the nearest free site 27 um from the gate. Before the
full deck ran again, the strict deck run by hand on a clip of 240 by
240 um around the net (x = 4,560 to 4,800 um, y = 880 to 1,120 um) read
205.41 on the gate on the old GDS, as the full deck did, and no item at
the gate on the new one. The clip cuts other nets, so its other items are
not read.

Release sign-off
----------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` at commit
d326497, 06:57 to 08:00 UTC. The partition's stages were up to date by
content stamp, and so were the top's trim, final and GDS stages, which
``make trim-top`` and ``make final-top`` had run on the same inputs just
before the commit.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 399 s
   PASS  slack        42 of 42 items passed, 400 s
   PASS  lvs          12 of 12 items passed, 510 s
   PASS  drc          3 of 3 items passed, 669 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 698 s
   SIGNOFF PASS dht_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  power        4 of 4 items passed, 303 s
   PASS  routing      6 of 6 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 687 s
           note: survivor 91 (control): rtl/dht_part.sv:100: u_part0.reset_held inverted
           note: survivor 110 (control): rtl/dht_lb_readout.sv:97: u_part1.u_lb_readout.held_valid[0] stuck at 0 as the condition of 'held_xing[1] <= accept_xing;', in the logic of u_part1.u_lb_readout.held_xing
   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  lvs          10 of 10 items passed, 859 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dht_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition read the same figures as in the first session's run above.
Top figures: setup +0.231 ns (func/slow, ``clk_link``,
``u_trigger.u_link.word[0]`` to ``trg_data[18]``), hold +0.076 ns
(fast), 142.23 mW with each partition at its own 28.25 mW, cell area
627,410 um2, 3.815 m of wire, IR drop 0.037% (VSS) and 0.042% (VDD),
worst slew 1.106 ns (``u_fifo1.g_entry[6].u_gate.u_icg/GATE``), worst
capacitance 548.2 fF against 600 fF (``wire2659/X``), coverage 99.7% of
lines and 98.1% of branches, mutants 100% and 90%. The record run wrote
these figures to ``runs/signoff.csv``. The flow's own final timing reads
setup +0.065 ns at the slow corner (``clk_core``), where the sign-off
command times the partitions through their Liberty views; flat timing
reads the same +0.065 ns.

.. list-table:: Own checks in the same ``make signoff``
   :header-rows: 1

   * - Check
     - Time (s)
     - Result
   * - ``make flat-timing``
     - 225
     - passes: setup +0.065 ns (func/slow, ``clk_core``, ``u_trigger.u_merge.merge_words[24]``), hold +0.032 ns (func/fast and shift/fast, ``u_part1/u_lb1.u_macro/A_DIN[42]``)
   * - ``make boundary-timing``
     - 196
     - passes: every boundary path within 7.4 ps of flat timing (limit 10 ps)
   * - ``make check-merge``
     - 362
     - passes: 4 copies, 32 of 32 layers, 316 of 316 shared cells equal
   * - ``make antenna-strict``
     - 1,739
     - passes: no gate over its limit in any class
   * - ``make scan-sim-part``
     - 27
     - passes: 8 chains of 461 or 462 flops shift; the capture step keeps 2,496 gated registers
   * - ``make scan-sim-top``
     - 1,114
     - passes: 8 chains of 2,536 to 2,542 flops shift; the capture step keeps 192 gated registers
   * - ``make xcheck``
     - 4
     - passes
   * - ``make check-macro-reset-final``
     - 8
     - passes: none of the 242 registers that drive the memories is cleared by the fall of ``rst_core_n``
   * - ``make check-targets``
     - 131
     - passes (below)

.. code-block:: text

   [check] pass dht_top clk_core spread 0.247 ns, at most 0.287: 5485 registers from 3.540 ns (u_trigger.u_lane3.vertex_copy[34]$_DFF_P_) to 3.787 ns (u_trigger.u_fifo.g_entry[1].words[119]$_DFF_P_), mean 3.671 ns
   [check] pass dht_top clk_link spread 0.018 ns, at most 0.372: 57 registers from 0.551 ns (u_trigger.u_link.trg_data[6]$_DFFE_PP_) to 0.569 ns (u_trigger.u_link.u_link_reset.stage2$_DFF_PN0_), mean 0.561 ns
   [check] pass dht_top clock transition (func): 0 of 9069 clock pins over 0.3294 ns, worst 0.1814 ns at clk_trunk_8/A
   [check] pass dht_top clock transition (shift): 0 of 9069 clock pins over 0.3294 ns, worst 0.1814 ns at clk_trunk_8/A
   [check] pass u_part0 registers from 3.563 to 3.837 ns, mean 3.690 ns (flat), top registers from 3.540 to 3.787 ns
   [check] pass u_part1 registers from 3.623 to 3.897 ns, mean 3.750 ns (flat), top registers from 3.540 to 3.787 ns
   [check] pass u_part2 registers from 3.579 to 3.852 ns, mean 3.705 ns (flat), top registers from 3.540 to 3.787 ns
   [check] pass u_part3 registers from 3.518 to 3.792 ns, mean 3.646 ns (flat), top registers from 3.540 to 3.787 ns
   [check] pass dht_part clock transition (func): 0 of 6876 clock pins over 0.3294 ns, worst 0.2098 ns at clkbuf_0_u_front.u_window.g_entry[14].u_entry.g_slot[3].slot_clock/A
   [check] pass dht_part clock transition (shift): 0 of 6876 clock pins over 0.3294 ns, worst 0.2098 ns at clkbuf_0_u_front.u_window.g_entry[14].u_entry.g_slot[3].slot_clock/A
   [check] pass IR drop on VDD across the levels 0.089%, limit 3.0%
   [check] pass IR drop on VSS across the levels 0.177%, limit 3.0%
   [check] pass current density dht_part VSS Metal1 worst 0.2229 mA/um against 1 (22.3%), 0.0357 mA at (1006.27, 453.22), 0.160 um wide, the layer's minimum, of 130502 segments (4601 sized by assumption)
   [check] target checks passed
   [signoff] every level and check passed

``make test-check-targets`` on this build then found every planted fault,
the memory clock branch driven by an ``sg13g2_buf_1`` in both modes:

.. code-block:: text

   [check] FAIL dht_part clock transition (func): 2 of 5910 clock pins over 0.3294 ns, worst 0.4105 ns at clkmem_0_2/A (clkmem_0_1/X 0.4101, clkmem_0_2/A 0.4105)
   [check] FAIL dht_part clock transition (shift): 2 of 5910 clock pins over 0.3294 ns, worst 0.4105 ns at clkmem_0_2/A (clkmem_0_1/X 0.4101, clkmem_0_2/A 0.4105)
   [check] pass found: FAIL dht_part clock transition (func)
   [check] pass found: FAIL dht_part clock transition (shift)

The command ended at 08:00 UTC. ``make -o final-part -o final-top views``
then wrote the hand-off views of this build (read-back at every corner and
the merge check pass; figures in the integration notes), and ``make
picture-final`` drew the layout pictures.

.. list-table:: Top stages (8 threads from the tree on)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - detailed route
     - 3,525
   * - repair round
     - 6,052
   * - fix stage
     - 6,699
   * - trim stage, with the diode
     - 380
   * - final database and GDS
     - 111
