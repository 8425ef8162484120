# Alassio-DHT

Alassio-DHT is the delayed-hit cluster trigger core of an endcap timing-layer
concentrator, on IHP SG13G2 at 120.24 MHz. It takes a 32-bit hit stream from
each of four sensor modules, corrects and reorders the hits, clusters each
crossing across the module's two sensors, and sends late clusters as trigger
candidates on a 32-bit stream into a 160.32 MHz link. It keeps every
crossing's hits for 512 crossings and reads them out on accept. The design is
one hardened partition `dht_part` with four SRAMs, placed four times, under
the top level `dht_top`.

![Routed top](runs/dht_top_layout.png)

The picture is the routed top of release 1.4 (run release-6), drawn from
its GDS by `make picture-final`. The four partitions lie in a row under the band of
the top's own logic along the north edge. `runs/dht_part_layout.png` shows
the routed partition of the same run, with
the two latency-buffer banks on its north edge and the walk-correction and
time-of-flight tables on its south edge, and `runs/dht_part_placed.png`
and `runs/dht_top_placed.png` show the placed cells by unit (run
release-5).

RTL freeze is declared at commit d4d19c2. From there on an RTL change needs
a reason from a report, a review or a failing test. Three have been made:
commit eade597 gives each lane its own limit adders (setup in run
top-route-4), commit 463ba0b declares the scan links between the
partition copies in the top RTL (equiv and rtl in run top-route-5), and
commit 3a33cbc repairs faults U1 to U3 of the design review, each shown
by a test that release 1.2 fails: table writes lost at a core reset, the
reset's fall reaching the memories' inputs between clock edges, and clock
gates held open in scan capture.

Release 1.4 is tagged `v1.4` (run release-6). Commit 60446c2 hangs each
memory clock pin of the partition on a branch of its own, because release
1.3's partition put two memory clock pins over the SDC's clock transition
limit, which the sign-off command does not judge (0.353 ns against
0.3294 ns at func/slow); commit 15f78a4 repeats the partition's slew round
on the extracted wires; commit 21e0166 holds the bench to the link
reset's drop window to the cycle; commit 643de37 holds every clock pin of both
levels to that limit in `make check-targets`, in func and shift modes;
commit 0bfa60c adds the top's clock trim stage, which narrowed the top's
`clk_core` spread from 0.298 ns after the fix stage to 0.247 ns against
the plan's 0.287 ns; commit d326497 lets that stage seat a diode beside
each gate that the strict antenna deck failed (one, at 205.4 against 200).
Both levels pass the sign-off command at the release
bars (SIGNOFF PASS, 30 checks at the partition and 31 at the top, DRC and
LVS included), their record runs wrote `runs/signoff.csv`, and every own
check passes on the routed databases (`make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1` at commit d326497, in the build
folder of run release-6, whose stages before the trim ran at commits
877838a and e639237 with the same stage inputs). `make views` wrote the
hand-off views of this build. No ECO script or metal patch was made
outside the flow's stages, so none is kept. `signoff/pending` is empty.

Release 1.3 is commit 042d9fb, tagged `v1.3` (run release-5). It lays out the repair of
faults U1 to U3 at both levels, built from an empty build folder at commit
1ecd6f2; the commits after it up to 042d9fb change no stage input (commit
66d737b changes only the order of the sign-off steps). Both levels pass the
sign-off command at the release bars (SIGNOFF PASS, 30 checks at the
partition and 31 at the top, DRC and LVS included), their record runs
wrote `runs/signoff.csv`, and every own check passes on the routed
databases, the memory-reset check included (`make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1` at commit 66d737b, which starts
the top's sign-off only after the partition's has written its report).
`make views` wrote the hand-off views of this build. No ECO script or
metal patch was made for release 1.2 outside the flow's stages, so none is
kept. `signoff/pending` is empty.

Release 1.2 is commit e4a95f0, tagged `v1.2` (run release-4). It passed
the sign-off command at both levels and every own check, but it has faults
U1 to U3 of the design review: table writes lost at a core reset, the
reset's fall reaching the memories' inputs between clock edges, and clock
gates held open in scan capture.

Release 1.1 is commit ae33226, tagged `v1.1` (run release-3). It passed
the sign-off command at both levels and every own check except the
boundary check, which read 5 pins 12.0 to 25.7 ps optimistic.

Release 1.0 is commit 11ea35f, tagged `v1.0`, built once from a fresh
clone with an empty build folder (run release-2).

## Targets

The figures come from run release-6 (release 1.4, `make signoff` at
commit d326497): the sign-off command's runs and the own checks of `make
signoff`, unless the row names another check or run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition setup, routed, slow, OCV | 8.3167 ns | WNS +0.465 ns | release-6, d326497 |
| Partition hold, fast | met | +0.053 ns | release-6, d326497 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, DRC 0, LVS pass, recorded in `runs/signoff.csv` | release-6, d326497 |
| Top setup, routed, slow, OCV | 8.3167 ns (core), 6.2375 ns (link) | WNS +0.231 ns | release-6, d326497 |
| Top hold, fast | met | +0.076 ns | release-6, d326497 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 31 checks, DRC 0, LVS pass, recorded in `runs/signoff.csv` | release-6, d326497 |
| Flat timing, both levels, both modes | met | setup +0.065 ns at func/slow (`clk_core`, `u_trigger.u_merge.merge_words[24]`), hold +0.032 ns at func/fast and shift/fast (`u_part1/u_lb1.u_macro/A_DIN[42]`) | `make flat-timing`, release-6 |
| Design rules | data 1.263 ns, clock 0.3294 ns, 0.6 pF (plan, Design rules) | data and capacitance met at both levels (electrical check): worst slew 1.073 ns (partition), 1.106 ns (top), worst capacitance 548 fF (top, `wire2659`); clock met at both levels in func and shift modes, worst 0.210 ns of 6,876 clock pins (partition) and 0.181 ns of 9,069 (top) (`make check-targets`) | release-6 |
| Throughput | one hit per cycle per partition | 100% | bench `test=workload`, release-6 |
| Trigger latency | at most 27 cycles | 20 cycles | bench `test=latency`, release-6 |
| Readout latency | at most 15 cycles | 11 cycles | bench `test=latency`, release-6 |
| Partition cells | 11,372 planned (plan, Levels) | 11,372 synthesized | release-6 |
| Top cells of its own | 20,188 planned (plan, Levels) | 20,188 synthesized | release-6 |
| Outline | partition at most 1,633,000 um2, top at most 8,917,000 um2 | 1,632,307 um2 (1814.40 x 899.64 um), 8,916,315 um2 (7394.40 x 1205.82 um) | release-6 |
| Partition utilization | 52% routed | 52.3% | `make check-targets`, release-6 |
| Aspect ratio, channels | about 6, at most 40 um | 6.132, channels 21.6 um | `make check-targets`, release-6 |
| Scan chains | 8 per partition, 8 at the top | 8 of 461 or 462 (partition), 8 of 2,536 to 2,542 through the partitions' chains (top); every chain shifts, and a capture step keeps every register behind a closed clock gate | `make scan-sim-part scan-sim-top`, release-6 |
| Clock spread | partition 0.415 ns, top clk_core 0.287 ns, clk_link 0.372 ns (plan, Clock trees and spread); each copy's register mean within the top's register window | partition 0.266 ns; top clk_core 0.247 ns (0.298 ns before the trim stage), clk_link 0.018 ns; copies' means 3.646 to 3.750 ns in flat timing, window 3.540 to 3.787 ns | `make check-targets`, release-6 |
| Static IR drop | 1.5% per level, 3% per rail | partition 0.140% (VSS), top 0.042% (VDD); summed 0.177% (VSS) and 0.089% (VDD); fed at the TopMetal1 crossings and at an assumed chip TopMetal2 grid | release-6 |
| Supply current density | technology LEF limits | worst 22.3% of the limit (partition VSS Metal1 at the layer's minimum width), every layer and cut above Metal1 at most 6.0%, all pass | `make check-targets`, release-6 |
| Strict antennas | no ratio over 200 | met: no gate over its limit in any class (top logic, partition inputs with the top's nets, partition logic, memory inputs), after the trim stage's diode at `hold9611` (205.4 without it) | `make antenna-strict`, release-6 |
| Merged GDS | each copy equals the partition's GDS | 4 of 4 copies, 32 of 32 layers equal, 316 of 316 shared cells equal | `make check-merge`, release-6 |
| Partition models at the boundary | within 10 ps of flat timing | met: every boundary path within 7.4 ps (hold of output `u_part1/clu_data[30]`, func/slow); release 1.1 read 25.7 ps | `make boundary-timing`, release-6 |
| Mutants | 26 of 30, and 14 of 20 in control logic | at the release bars partition 93.3% and 85% (28 of 30, 17 of 20), top 100% and 90% (30 of 30, 18 of 20); in CI top 100% and 90% (commit 21e0166) | release-6, `make test` |
| Coverage | 90% of lines and branches | partition 99.3% and 96.5%, top 99.7% and 98.1% | release-6 |
| No unknown control output after reset | none | none in 400 cycles (Icarus, four states) | `make xcheck`, release-6 |
| Withdrawn macros | none anywhere | none in either level's netlist, DEF or GDS | `make check-targets`, release-6 |

Misses and weaknesses, each with its cause:

- The partition copies' registers lie inside the top's register window in
  releases 1.1 to 1.4: flat timing puts their means at 3.646 to 3.750 ns
  against 3.540 to 3.787 ns in release 1.4 (run release-6). Release 1.0 missed this target in
  `make check-targets`, but the check was wrong: it counted a copy at its
  pin's arrival plus the partition's own register mean, which holds the
  partition SDC's clock driver at the pin as well as the top's tap. Flat
  timing put release 1.0's copies inside its window too, 0.17 to 0.18 ns
  earlier than the check had read (run window-1). The check now reads
  both windows from flat timing, and the repair round moves each copy to
  the window's middle on the extracted wires, because the routed trunk to
  the copies reads 0.09 to 0.15 ns later than its global route. The
  layout steps aim with the partition's register mean at an ideal pin
  transition, which flat timing reads 0.03 to 0.06 ns early, so
  in release 1.2 `u_part0`'s mean lay 0.030 ns under the window's top
  (run release-4); in release 1.3 the latest copies' means lie 0.060 ns
  under it (run release-5), and in release 1.4 `u_part1`'s mean lies
  0.037 ns under it (3.750 against 3.787 ns, run release-6).
- The global-route balancing cannot hold the copies to its band of
  0.06 ns: its delay steps are 0.109 ns and more, and in runs release-3
  and release-4 it toggled one cell over all four copies between two
  sizes until its last round, which left the copies at the window's lower
  edge. The repair round corrected them with two edits in both runs, and with
  one in run release-5. Not changed.
- The boundary check of the partition's models failed in release 1.1
  (`make boundary-timing`, run release-3): 5 hold figures read 12.0 to
  25.7 ps better in the models than flat, worst `u_part1/rst_core_n` at
  func/slow. The cause was the diode beside each partition input (run
  antenna-2): its capacitance ranges from 0.22 to 1.89 fF in the kit's
  Liberty, flat timing takes the smallest in hold, and the views lumped
  the largest into the pin's one capacitance, so a weak top driver into
  the pin was read 20.7 ps late. The views now give each input a
  capacitance range from the net's smallest total to its largest (run
  model-3). With them, release 1.1's own top read every boundary path
  within 7.8 ps of flat timing (model-3), and the top laid out again on
  the new views, release 1.2, within 8.3 ps (run release-4); release 1.3
  reads within 7.1 ps (run release-5) and release 1.4 within 7.4 ps (run
  release-6). The top's
  hand-off views carry the same ranges.
- The clock spreads are met in releases 1.0 to 1.2, on the third attempt. The
  tree stage balances the top's taps on placement parasitics, while the
  trunk is routed on Metal3 and Metal5 at a fraction of the estimated
  resistance, so the far taps came early and the padded centre taps late
  (run spread-1). The global-route stage now balances the taps on the
  routed wires, counting each partition copy at its pin plus the view's
  insertion in the target check's midway measure (runs spread-2 and
  spread-3), and the fix stage needed one step after it (0.298 ns before
  it, against 0.634 ns in release-1). The partition's repair round
  balances its own tree on the extracted wires (run pspread-1). In
  release 1.4 the fix stage's delay-cell steps, 79 ps and more each on
  its own measure, left the top's `clk_core` at 0.298 ns in the target
  check's measure, over the 0.287 ns limit; the trim stage's smaller
  buffers took it to 0.247 ns (run release-6).
- The partition's timing models read every boundary path within 8.7 ps
  of flat timing in release 1.0 (run release-2), against 84.4 ps in run
  top-route-9. The view writer measures the clock arcs with the top's own
  buffer driving the clock pin, adds each output's driver-to-pin wire and
  gives `rst_core_n` a shift-mode arc (run model-2). The boundary check
  itself had dropped coupling capacitors at the pin nodes and leaked
  reconvergence credit between paths; both are fixed.
- Flat timing counts the port budgets from the top's own registers, as the
  sign-off command does at the top, and leaves the partitions' registers
  out of that mean (run flat-ref-1). With them in, the reference became a
  partition flop 0.244 ns early at the fast corner, and a command port
  path failed hold by 0.038 ns in run release-1. Its margin is +0.018 ns
  in release 1.0 and +0.022 ns in release 1.1. The fix stage repairs hold
  against the models only.
- The strict antenna deck (the kit's deck with only diodes over 0.16 um2
  counted, `make antenna-strict`) finds no gate over its limit in release
  1.1 (run release-3). Release 1.0 read 252.1 at `u_part0/hold7543`,
  behind a north-edge input on a Metal4 wire from the top, and 200.6 at
  `u_trigger.u_lane2.vertex_copy[183]` in the top's logic. The partition
  now seats a diode beside the first gate of each input (run antenna-2),
  and the top seats one at each partition pin and each top gate on a
  partition net at the global route and again after every later hold
  repair, because a hold buffer added after the global route on a
  partition output failed at 257.8 in run antenna-2. The sign-off
  command's antenna check passes in releases 1.0 to 1.4, and the strict
  deck finds no gate over its limit in releases 1.2 and 1.3 either (runs
  release-4 and release-5). On release 1.4's trimmed top it read 205.4
  at `hold9611`, a hold buffer on a partition output whose edge diode
  stands 57 um away but joins the gate's Metal2 piece only through a
  higher metal; the trim stage now seats a diode beside each gate pin
  that `flow/dht_top/antenna_gates.txt` names, written by hand from the
  deck's report (run release-6). The partition-edge rule's reach of
  100 um was not changed. The list names instances of this build: after
  a change to any stage before the trim, a listed name that the top no
  longer has stops the stage, and the list has to be read again from a
  new deck report, which takes about 30 minutes.
- The top's detailed route took 113 minutes in release 1.1 (79 in
  release 1.0), and release 1.0's fix stage 2 hours 13 minutes (25
  minutes in release 1.1). In both builds the router's last markers lay
  at the same spot, x = 3139 to 3152 um and y = 1034 to 1051 um, where a
  VSS TopMetal1 strap with its Metal4 keep-out and Metal5 via pads every
  7.56 um crosses the trigger unit at 81% local cell density (run
  release-3). Why this strap and not the other 413 was not traced. A
  count on release-3's routed database found 217 signal pins in the 30 by
  30 um window centred on that strap at y = 1030 to 1060 um, fourth of
  the 205 straps along that band (the most 288, then 241 and 220), so pin
  density alone does not explain it.
  Release 1.2's detailed route took 107 minutes, its repair round 48 and
  its fix stage 28 (run release-4).
  In run release-5 the detailed route took 52 minutes, but the repair
  round took 145: its router spent 41 minutes on one tile, and its markers
  at the tenth pass lay at x = 3171 to 3189 um, y = 1014 to 1048 um among
  the trigger merge unit's nets, 30 to 50 um east of the old spot. The fix
  stage took 103 minutes, most of it in its route. `make bin-census`
  on the placed top of run release-5 reads the four 30 um bins under those
  markers at 34.8 to 48.6% cell density (ranks 779 to 897 of the band's
  1,370 bins), so cell density does not explain the spot and a density
  limit is not what it calls for. What stands out is the count of
  distinct nets: the bin at x = 3150 to 3180 um, y = 1020 to 1050 um holds
  pins of 132 nets, second of the 1,370 bins (17th by pins), nearly all
  on combinational cells (run release-5). The fix stage's markers at its
  tenth pass lay in the same patch of x = 3120 to 3210 um, y = 990 to
  1050 um, whose six bins read 33.5 to 48.6% cell density and 105 to 132
  nets each. With 1.1 to 1.4 pins per net in a bin, most of those nets
  arrive from elsewhere. The candidates these figures leave are a lower
  global-route capacity over the patch, so that the global router spreads
  the arriving wires, or padding of the patch's cells; neither was tried,
  since a top run takes about 5 hours. In run release-6 the top's
  detailed route took 59 minutes, its repair round 101 and its fix stage
  112; in the fix stage's route one tile at x = 3178 to 3181 um,
  y = 1017 to 1027 um took about 10 minutes a pass from the seventh pass
  to the tenth.
- The 8 Metal2 minimum-area markers (M2.d) that one deck of the top's DRC
  lists inside the partition copies are in the sign-off command's own
  reduced view of the top, where each copy is a black box with only its
  metal near the edge. They are not in the silicon, and the command does
  not count them (run merge-1). Tracing them found a real fault
  elsewhere. A via cell of the same name in both DEFs, with different
  Metal4 pads, had been merged into the top's 17,726 via stacks, and every
  shared cell held its shapes twice. The partition's own via cells now
  carry the prefix `dht_part_`, and `make check-merge` compares every copy
  with the partition's signed-off GDS.
- Neither level has metal fill, and the sign-off command's DRC does not
  check density.
- The feed points of the top assume a chip TopMetal2 grid of 10 um straps
  every 150 um per net (plan, Power grid). The chip's own TopMetal2 and
  bump drop is in neither figure.
- The partition's repair pass on the extracted wires works to the
  transition limit itself, with no margin; in run route-7 its smallest
  transition slack was 0.4 ps. It was not read again for release 1.0,
  whose electrical check passes.
- The reset runs over 13 `clk_link` phases (review case S3) are a second
  entry of the top testbench, because a design's own bench may list at
  most 12 runs. The sign-off command runs them in its coverage and mutant
  checks, not in `--only bench` or in the netlist simulations, and they
  do not count at a release. The simulations have no delays, so a
  reset-tree delay is modelled only as a later release at the ports.
- The typical SPEF of both levels, and so the typical models, lie about
  10% under the extraction rules' nominal values (`extract_corner_parasitics`
  in `flow/lib/kit.tcl`). Sign-off extracts its own parasitics, so only the
  typical views are affected. `flow/views_spef.tcl` extracts a nominal one
  for the hand-off.
- The top's sign-off DRC took 1,261 s in run release-2, 1,402 s in run
  release-3 and 5,860 s in run top-route-9. The difference was not looked
  into.
- Two control mutants survive at the top in CI's run of the mutant check
  (`make test` at commit 1ecd6f2). Mutant 91 inverts `u_part0`'s
  `reset_held`, so that copy's registers are cleared at the fall of
  `rst_core_n` and released two edges later while the pin is still low.
  The top holds every partition input still during a core reset (its
  command, accept and crossing logic are in reset too), so the copy stays
  in its reset state and nothing differs at the top's ports. The same
  change in the partition alone fails `tb/dht_part_tb.sv` with 2 errors in
  its second core reset (a Verilator run of the bench on the changed
  source, made by hand for this note). The other (`dht_lb_readout.sv` line
  97, a third accept while a record is served and a second accept held) is
  unreachable from the top's ports, because the top sends an accept only
  while fewer than two are outstanding and an accept stays outstanding
  until its frame's last word leaves; its lines are never reached in
  coverage. A testbench check caught a third survivor of an earlier
  release, in the frame builder (`ro_data` must hold its last word while
  `ro_valid` is low, a behaviour the specification states).
- `test=link_reset` releases `rst_link_n` so that one trigger entry is
  judged four cycles after the release, the last cycle in which the
  specification has such an entry dropped (Interface, Link reset). The
  model expects every entry judged from four cycles after the fall to four
  cycles after the release dropped, the one judged five cycles after
  either dropped or sent, and every later one sent. This catches a link
  side that joins in the cycle after it arms (line 89 of
  `rtl/dht_trigger_link.sv` with `||` for `&&`): it makes the FIFO
  writable one cycle early at some `clk_link` phases, and the sign-off
  command's bench check fails on `test=link_reset` with that change built
  into a copy of the project (run by hand for this note), as do the extra
  runs at 1030 and 6228 ps with the release 10 ps early (Icarus runs of
  the same copy). The counter `candidate_drops` is not compared from a
  link reset's fall on, because the model does not fix which of the
  entries around the fall are counted.
- At the release bars the partition's mutants 26 and 95 change only
  `clu_last`, which the top does not use, mutant 98 needs a third accept
  in a partition, which the top never sends, and mutant 92 inverts
  `reset_seen`, so that the partition's registers are cleared at the fall
  of `rst_core_n` and released two edges later while the pin is still
  low, which the top's core resets do not show (run release-5). The top's
  testbench does not catch them, so `tb/dht_part_tb.sv` drives the
  partition's own pins and catches all four. It checks `clu_valid` and
  `clu_last` in every cycle for crossings of one to four hits, the records
  of three accepts in consecutive cycles, and a second core reset with
  accepts driven while the pin is low. It is an extra bench in
  `signoff/dht_part.toml`, so it counts in CI but not at a release, where
  the top's testbench alone catches 28 of 30 and 17 of 20.
- The partition's mutant 5 is equivalent at its pins, so no testbench can
  catch it. It drops the reset of `guard_held` in `dht_front`, which keeps
  hits out for the first crossings after a resynchronization. The guard is
  used only in a cycle with a crossing start or a judged hit at the pin
  register. After a core reset, `xing_start` and `xing_resync` arrive in
  cycle 0, the first cycle in which `hit_ready` is high, so the guard is
  set for the first hit whatever it held, and the run enable is 0 until a
  `RUN` write anyway. The sign-off command does not set it aside, so it
  stays a survivor within its bars. The mutant check sets 14 of the
  partition's drawn mutants aside by its own rule (a memory's idle pins,
  unused reads, order of words or scan mode) and draws others.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, and a testbench on the partition's own pins |
| `model/` | reference model and the generator of the bench's cases |
| `tests/cases/` | generated bench cases and the flow checks' failure cases |
| `constraints/` | SDC by mode, one file per level |
| `flow/` | Tcl flow, one folder per level, driven by make |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design files that the sign-off configurations name |
| `doc/` | interface specification, implementation plan, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed sign-off command `signoff`, and Yosys,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout (its Python
module in `$PYTHON_EXE`, for the pictures and for reading GDS cell names)
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT` and the ORFS
utilities from `$FLOW_HOME`. `make kit` writes a run-time copy of the kit's
SRAM views without the withdrawn `RM_IHPSG13_1P_1024x64_c2_bm_bist` and
`RM_IHPSG13_1P_2048x64_c2_bm_bist`, and the flow reads macros only from it.

## Test

    make test

This runs what CI runs: the locked-limit check, the model's own checks, a
check that the committed bench cases equal their generator's output, the
sign-off command's design, bench, mutant and coverage checks at both
levels, the flow through placement of the partition with its gate on
unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, the floorplan check and its failure cases (the top is placed on
the partition's early views from its placed database), the four-state check
and the partition's scan-shift simulation with its capture step and their
failure cases, the memory-reset check on the partition's synthesized
netlist (`make check-macro-reset`: no register that drives a memory input
is cleared by the fall of `rst_core_n` between clock edges) and its failure
case, the withdrawn-macro check and its failure case, and `signoff run
--early` at both levels. It takes about ten minutes.

## Build and sign-off

    make signoff

This rebuilds both levels from the committed files to GDS, runs the
sign-off command on each level, and runs the project's own checks: flat
timing across the hierarchy (`make flat-timing`), the partition models
against flat timing at every boundary pin (`make boundary-timing`), the
targets that the command does not judge (`make check-targets`: outline,
pins, clock transition against the SDC's clock limit in func and shift modes,
clock spread, IR
drop across the levels, supply current density,
feed points, withdrawn cells), each partition copy in the top's GDS
against the partition's own GDS (`make check-merge`), the kit's antenna
deck with only diodes over 0.16 um2 counted (`make antenna-strict`), the
scan-shift simulation of both levels with its capture step, the
four-state check and the memory-reset check on the routed partition
(`make check-macro-reset-final`). The steps
run side by side where they can: the partition's sign-off runs while the
top is laid out, the top's sign-off starts once the partition's has ended
(it reads the partition's report), and the own checks run one after
another beside both. Each step leaves its exit status and times in
`build/signoff_steps/`, and the target fails if any step failed.

A release is built the same way:

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1

The sign-off command compares a release with `runs/signoff.csv` and does
not record in the same run, so `SIGNOFF_RECORD=1` first records each
level's figures in a run of its own (`--record --only` on the checks that
produce them), and then runs the release. Runs release-2 (clean build)
and release-3 give the time of each stage.
Every stage saves a database, and make
restarts from the first stage whose inputs' contents changed.
`make gds-part` and `make gds-top` stream a level's GDS again without the
stages before it.

    make views

This collects the hand-off views of both levels (GDS, abstract LEF with
antenna areas, Liberty models per corner, netlist, SPEF and SDC per mode)
into `build/views/`, and reads the top's abstract and models back. The
integration notes (`doc/integration.rst`) describe them.

`make test-flat-timing`, `make test-check-targets`, `make test-boundary-timing`,
`make test-check-merge`, `make test-antenna-strict` and `make test-views`
show those checks failing on damaged inputs. They need a built layout, so
CI does not run them.

`make picture-final` draws both levels' routed layouts from their GDS into
`runs/`. `make bin-census` prints the cell density and pin and net counts
of 30 um bins over the top's band, with the bins around a window
(`CENSUS_WINDOW`, in um) on a database (`CENSUS_ODB`); it is a reading
aid for router trouble, not a check.
