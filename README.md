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

The picture is the routed top of run top-route-9, drawn from its GDS by
`make picture-final`. The four partitions lie in a row under the band of
the top's own logic along the north edge. `runs/dht_part_layout.png` shows
the routed partition (run route-7), with the two latency-buffer banks on
its north edge and the walk-correction and time-of-flight tables on its
south edge, and `runs/dht_part_placed.png` and `runs/dht_top_placed.png`
show the placed cells by unit.

RTL freeze is declared at commit d4d19c2. From there on an RTL change needs
a reason from a report, a review or a failing test. Two have been made:
commit eade597 gives each lane its own limit adders (setup in run
top-route-4), and commit 463ba0b declares the scan links between the
partition copies in the top RTL (equiv and rtl in run top-route-5).

Both levels sign off under the design rules of the plan. The partition
passes (SIGNOFF PASS, 29 checks, run route-7) on an outline at 52.1% routed
utilization, and the top passes (SIGNOFF PASS, 30 checks, DRC and LVS
included, run top-route-9) on the partition's signed-off views, GDS and
report. Both runs were recorded with `--record` in `runs/signoff.csv`.
Flat timing, the merge check, the scan-shift simulations and the
four-state check pass on the same layouts. `make check-targets` fails on
the clock spread of both levels, `make boundary-timing` on the partition
models, and `make antenna-strict` on five partition inputs; each miss is
listed below with its cause. `signoff/pending` is empty.

Release 1.0 is not made yet. Its clean build from an empty build folder
(run release-1, commit ecba749) reproduced the partition of run route-7
figure for figure and signed it off at the release bars (SIGNOFF PASS,
30 checks). The top, laid out once on the partition's final views, fails
the release on one slew (a `sg13g2_nand4_1` at 1.334 ns against 1.263,
which the fix stage listed and left), and flat timing fails hold by
0.038 ns on a command port path. The fix stage now buffers such drivers,
and the same top with its fix stage run again passes the release run
(SIGNOFF PASS, 31 checks), as an incremental build.
The flow changes of runs spread-2, model-2 and pspread-1 are now in the
flow (commit 1fca103), but have not run together in a full build, and
the release waits for a clean build with them.

## Targets

Figures come from the sign-off command's runs unless the row names another
check. Partition figures are from run route-7 (commit 01960fd, views and
GDS stream of commit e111e5c), top figures from run top-route-9 (layout of
commit 20946af, GDS stream of commit e111e5c).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition setup, routed, slow, OCV | 8.3167 ns | WNS +0.457 ns | route-7, 01960fd |
| Partition hold, fast | met | +0.043 ns | route-7, 01960fd |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC 0, LVS pass, recorded in `runs/signoff.csv` | route-7, e111e5c |
| Top setup, routed, slow, OCV | 8.3167 ns (core), 6.2375 ns (link) | WNS +0.234 ns | top-route-9 |
| Top hold, fast | met | +0.085 ns (flat: +0.006 ns at func/fast) | top-route-9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC 0, LVS pass, recorded in `runs/signoff.csv` | top-route-9 |
| Flat timing, both levels, both modes | met | setup +0.155 ns at func/slow, hold +0.006 ns at func/fast (`u_cmd.word[14]`, a command port path) | `make flat-timing`, top-route-9 |
| Design rules | data 1.263 ns, clock 0.329 ns, 0.6 pF (plan, Design rules) | met at both levels (electrical check); smallest partition transition slack 0.4 ps | route-7, top-route-9 |
| Throughput | one hit per cycle per partition | 100% | bench `test=workload`, route-7 |
| Trigger latency | at most 27 cycles | 20 cycles | bench `test=latency`, route-7 |
| Readout latency | at most 15 cycles | 11 cycles | bench `test=latency`, route-7 |
| Partition cells | 11,258 planned (plan, Levels) | 11,258 synthesized, 20,124 placed with tree, repair and fill-free cells | route-7, 01960fd |
| Top cells of its own | 20,249 planned (plan, Levels) | 20,253 synthesized, 19,045 without buffers in the flow's count | top-route-9 |
| Outline | partition at most 1,633,000 um2, top at most 8,917,000 um2 | 1,632,307 um2 (1814.40 x 899.64 um), 8,916,315 um2 (7394.40 x 1205.82 um) | route-7, top-route-9 |
| Partition utilization | 52% routed | 52.1% | route-7, 01960fd |
| Aspect ratio, channels | about 6, at most 40 um | 6.132, channels 21.6 um | `make check-targets`, top-route-9 |
| Scan chains | 8 per partition, 8 at the top | 8 of 461 or 462 (partition), 8 through the partitions' chains (top); every chain shifts | `make scan-sim-part scan-sim-top`, top-route-9 |
| Clock spread | partition 0.415 ns, top clk_core 0.287 ns, clk_link 0.372 ns (plan, Clock trees and spread) | missed: partition 0.417 ns, top clk_core 0.374 ns; clk_link 0.021 ns passes | `make check-targets`, top-route-9 |
| Static IR drop | 1.5% per level, 3% per rail | partition 0.150%, top 0.042%, 0.192% on VSS across the levels, fed at the TopMetal1 crossings and at an assumed chip TopMetal2 grid | route-7, top-route-9 |
| Supply current density | technology LEF limits | worst 19.5% of the limit (top VDD Metal1 at a minimum-width cell pin), every layer and cut passes | `make check-targets` |
| Strict antennas | no ratio over 200 | missed: 5 gates behind `u_part0` inputs at 200.5 to 236.2 (`input44`, Metal4), none in the top's logic or inside the partition; 284 and 209 in run top-route-8 | `make antenna-strict`, top-route-9 |
| Merged GDS | each copy equals the partition's GDS | 4 of 4 copies, 32 of 32 layers equal, every shared cell equal | `make check-merge`, top-route-9 |
| Partition models at the boundary | within 10 ps of flat timing | missed: 84.4 ps (output hold, `clu_data[2]`, slow), 30.9 ps (fast), 30.0 ps input setup; 1.7 ns on `rst_core_n` in shift mode | `make boundary-timing`, top-route-9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 20 of 20 (27 and 18 by the top's testbench alone), top 30 of 30 and 19 of 20 (see below) | route-7, top-route-9 |
| Coverage | 90% of lines and branches | partition 100% and 98.2%, top 99.7% and 98.2% | route-7, top-route-9 |
| No unknown control output after reset | none | none in 400 cycles (Icarus, four states) | `make xcheck` |
| Withdrawn macros | none anywhere | none in either level's netlist, DEF or GDS | `make check-targets` |

Misses and weaknesses, each with its cause:

- The top's clk_core registers spread over 0.374 ns at the slow
  corner against the 0.287 ns that the plan derives from the top's worst
  register path, and the partition's over 0.417 ns against 0.415 ns, so
  `make check-targets` fails on both. The tree stage
  balances the taps on placement parasitics (2.49 ohm/um for every clock
  wire), while the trunk is routed on Metal3 and Metal5 at 1.54 and
  0.68 ohm/um, so the far taps arrive early and the short, padded centre
  taps late (run spread-1). The fix stage now steps the tree's own delay
  cells on the extracted wires, which took the spread from 0.614 to
  0.400 ns in the flow's measure (run top-route-9). What is left sits in
  tap 9, behind the configuration table's clock gate, and needs its gated
  branches rebalanced. Hold at the fast corner, where the spread is about
  0.4 times the slow one, stays within its 0.166 ns budget. A second
  attempt (run spread-2) balances the taps again on the
  global routes, with delay cells taken out, sized or added. At the
  detailed-route stage it read 0.280 ns against 0.607 ns for the release
  build, but two partition copies then fell outside the registers'
  window, because the step counts a copy at its late pin arrival and the
  check at its midway arrival. It is in the flow from commit 1fca103,
  with that fault still in it, and has not run in a full build.
- The partition's timing models read boundary paths up to 84.4 ps better
  than flat timing (output hold on `clu_data[2]` at the slow corner,
  30.9 ps at the fast corner, 30.0 ps on input setup), against a goal of
  10 ps, so `make boundary-timing` fails. The view writer now measures
  input checks over clock and data transition with the derates and gives
  each output an early and a late arc (run model-1), which took the worst
  figure from 627 ps down. The rest comes from the top seeing each
  partition pin, the clock pin included, as one lumped capacitance. In
  shift mode the view has no arc through the reset bypass, so
  `rst_core_n` reads 1.7 ns better than flat timing, on a path with 34 ns
  of slack. Flat timing, which passes, is the reference at the boundary.
  A second attempt (run model-2) measures the clock arcs
  with the top's own buffer driving the clock pin, adds each output's
  driver-to-pin wire and times `rst_core_n` in shift mode against the
  top's bound on the reset bypass. It also found two faults in the check
  itself, which are fixed on `main`: coupling capacitors at the pin nodes
  were dropped and reconvergence credit leaked between paths. Most of the
  84.4 ps came from the first. On the release build's routed top before
  its repair round, the new views read every boundary path within 8.1 ps
  of flat timing, and within 7.4 ps on its final database. The new view
  writer is in the flow from commit 1fca103, and no top has been laid
  out against its views yet.
- Flat hold at the fast corner is +0.006 ns, on `u_cmd.word[14]`, a path
  from the command port inside the top, and -0.038 ns on `u_cmd.word[12]`
  in the clean build (run release-1). The SDC counts port delays from the
  register nearest the mean clock arrival, which in flat timing is a
  partition register, so flat timing and the top's own timing on the
  partition models start the same input path from different edges. The
  fix stage repairs hold on the models' reference only.
- The strict antenna deck (the kit's deck with only diodes over 0.16 um2
  counted, `make antenna-strict`) reads 5 gates over 200, all behind
  `u_part0`'s north-edge inputs near x = 850 to 880 um: 236.2 at
  `input44`, 224.8 at `input33`, 214.0, 207.0 and 200.5 at hold buffers,
  each on a Metal4 wire from the top. The sign-off command's antenna check,
  which now sees the partition's gate areas through its abstract, passes
  them. In run top-route-8 the worst was 284 at the same edge and 209 at a
  memory input, which the partition's 25% repair margin cleared. Why the
  router's checker passes these five nets, with the top's diode beside each
  partition input, was not traced; a diode or buffer placed on the partition
  side of each input beside its pin is the next step.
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
- The partition's smallest transition slack is 0.4 ps (`wire563/A`,
  1.2626 ns against 1.263). The second repair pass on the extracted wires
  works to the limit itself, with no margin.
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
- The top of run top-route-9 was placed, given its tree and routed on the
  partition's views of the first pass of run route-7. The repair round and
  the fix stage ran on the final views, which differ in seven window
  drivers sized up inside the partition and in the new view writer.
- Release 1.0 has not been made (run release-1, see above). On the
  partition's final views from the start, the top's global route repaired 74 antenna
  nets with 187 diodes (19 nets and 24 diodes in run top-route-9), and its
  detailed route took 2 hours 5 minutes against about 20 minutes, most of
  it in single-threaded passes over 32 shorts and spacing markers on
  Metal2 to Metal5. Where they lay, and why, was not traced.
- The top's sign-off DRC takes about 90 minutes.
- Two control mutants survived at the top. A testbench check now catches
  the one in the frame builder (`ro_data` must hold its last word while
  `ro_valid` is low, a behaviour the specification now states). The other
  (`dht_lb_readout.sv` line 97, a third accept while a record is served
  and a second accept held) is unreachable from the top's ports, because
  the top sends an accept only while fewer than two are outstanding and an
  accept stays outstanding until its frame's last word leaves; its lines
  are never reached in coverage.
- The partition's mutants 27 and 94 change only `clu_last`, which the top
  does not use, and mutant 97 needs a third accept in a partition, which
  the top never sends. The top's testbench cannot see them, so
  `tb/dht_part_tb.sv` drives the partition's own pins and catches all
  three. It checks `clu_valid` and `clu_last` in every cycle for crossings
  of one to four hits, and the records of three accepts in
  consecutive cycles. It is an extra bench in `signoff/dht_part.toml`, so
  it counts in CI but not at a release, where the top's testbench alone
  catches 27 of 30 and 18 of 20.
- The partition's mutants 14 and 22 are equivalent at its pins, so no
  testbench can catch them. Mutant 14 holds the walk table's `A_MEN` high,
  so the table also reads in cycles without a stored hit. The window loads
  a corrected time only for a stored hit, and that word always comes from
  the hit's own read, so only the macro's power changes. Mutant 22 drops
  the reset of `guard_held` in `dht_front`, which keeps hits out for the
  first crossings after a resynchronization. The guard is used only in a
  cycle with a crossing start or a judged hit at the pin register. After a
  core reset, `xing_start` and `xing_resync` arrive in cycle 0, the first
  cycle in which `hit_ready` is high, so the guard is set for the first
  hit whatever it held, and the run enable is 0 until a `RUN` write
  anyway. The sign-off command sets neither aside, so both stay survivors
  within its bars.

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
and the partition's scan-shift simulation with their failure cases, the
withdrawn-macro check and its failure case, and `signoff run --early` at
both levels. It takes about ten minutes.

## Build and sign-off

    make signoff

This rebuilds both levels from the committed files to GDS, runs the
sign-off command on each level, and runs the project's own checks: flat
timing across the hierarchy (`make flat-timing`), the partition models
against flat timing at every boundary pin (`make boundary-timing`), the
targets that the command does not judge (`make check-targets`: outline,
pins, clock spread, IR drop across the levels, supply current density,
feed points, withdrawn cells), each partition copy in the top's GDS
against the partition's own GDS (`make check-merge`), the kit's antenna
deck with only diodes over 0.16 um2 counted (`make antenna-strict`), the
scan-shift simulation of both levels and the four-state check. The steps
run side by side where they can: the partition's sign-off runs while the
top is laid out, and the own checks run one after another beside the
top's sign-off. Each step leaves its exit status and times in
`build/signoff_steps/`, and the target fails if any step failed.

A release is built the same way:

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1

The sign-off command compares a release with `runs/signoff.csv` and does
not record in the same run, so `SIGNOFF_RECORD=1` first records each
level's figures in a run of its own (`--record --only` on the checks that
produce them), and then runs the release. Run release-1 gives the time
of each stage.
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
