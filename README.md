# Alassio-DHT

Alassio-DHT is the delayed-hit cluster trigger core of an endcap timing-layer
concentrator, on IHP SG13G2 at 120.24 MHz. It takes a 32-bit hit stream from
each of four sensor modules, corrects and reorders the hits, clusters each
crossing across the module's two sensors, and sends late clusters as trigger
candidates on a 32-bit stream into a 160.32 MHz link. It keeps every
crossing's hits for 512 crossings and reads them out on accept. The design is
one hardened partition `dht_part` with four SRAMs, placed four times, under
the top level `dht_top`.

![Routed partition](runs/dht_part_layout.png)

![Routed top](runs/dht_top_layout.png)

The pictures are the routed partition (run route-6) and top (run
top-route-8), drawn from their GDS by `make picture-final`. In the partition, the two latency-buffer banks lie on
the north edge with the pin gap between them, and the walk-correction and
time-of-flight tables on the south edge. The top holds the four partitions
in a row with the band of its own logic along the north edge.
`runs/dht_part_placed.png` and `runs/dht_top_placed.png` show the placed
cells by unit.

RTL freeze is declared at commit d4d19c2. From there on an RTL change needs
a reason from a report, a review or a failing test. Two have been made:
commit eade597 gives each lane its own limit adders (setup in run
top-route-4), and commit 463ba0b declares the scan links between the
partition copies in the top RTL (equiv and rtl in run top-route-5).

Both levels sign off. The partition passes (SIGNOFF PASS, 29 checks, run
route-6) on an outline at 52.0% routed utilization, and the top passes
(SIGNOFF PASS, 30 checks, DRC and LVS included, run top-route-8) on the
partition's signed-off views. A repair round and a fix stage after
detailed routing close setup, hold, slew and capacitance on the extracted
wires. Flat timing across both levels, the scan-shift simulation and the
target checks pass on the same layouts. `signoff/pending` is empty.

## Targets

Figures come from the sign-off command's runs unless the row names another
check. Partition figures are from run route-6 (commit 78f102f), top figures
from run top-route-8 (commit c4f797a).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition setup, routed, slow, OCV | 8.3167 ns | WNS +0.531 ns | route-6, 78f102f |
| Partition hold, fast | met | +0.043 ns | route-6, 78f102f |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC 0, LVS pass | route-6, 78f102f |
| Top setup, routed, slow, OCV | 8.3167 ns (core), 6.2375 ns (link) | WNS +0.308 ns | top-route-8, c4f797a |
| Top hold, fast | met | +0.084 ns (flat: +0.018 ns at func/fast) | top-route-8, c4f797a |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC 0, LVS pass; figures recorded in `runs/signoff.csv` | top-route-8, c4f797a |
| Flat timing, both levels, both modes | met | setup +0.172 ns at func/slow, hold +0.018 ns at func/fast, met in both modes | `make flat-timing`, top-route-8 |
| Throughput | one hit per cycle per partition | 100% | bench `test=workload`, route-6 |
| Trigger latency | at most 27 cycles | 20 cycles | bench `test=latency`, route-6 |
| Readout latency | at most 15 cycles | 11 cycles | bench `test=latency`, route-6 |
| Partition cells | about 16,000 | 11,258 synthesized, 20,171 placed with tree, repair and fill-free cells | route-6, 78f102f |
| Top cells of its own | about 15,000 | 20,249 synthesized (19,045 without buffers in the flow's count), with each lane's own limit adders | top-route-8, c4f797a |
| Partition utilization | 52% routed | 52.0% (1814.40 x 899.64 um) | route-6, 78f102f |
| Aspect ratio | about 6 | 6.132 (7394.40 x 1205.82 um) | `make check-targets`, top-route-8 |
| Channels between partitions | at most 40 um | 21.6 um | `make check-targets`, top-route-8 |
| Scan chains | 8 per partition, 8 at the top | 8 of 461 or 462 (partition), 8 of 2,536 to 2,542 with the partitions' chains inside (top) | floorplan check, scan-shift simulation, top-route-8 |
| Pin edges, layers, unit places | as specified | floorplan and target checks pass | `make check-floorplan check-targets` |
| Clock skew and insertion | the plan's window of 0.5 ns | partition 0.378 ns skew, 2.027 ns insertion; top 0.666 ns skew with every register within 0.35 ns of the 3.627 ns mean, port-register skew 0.074 ns | route-6, top-route-8 |
| Static IR drop | 3% per rail, 1.5% to each level | partition 0.154%, top 0.036%, 0.190% across the levels; both fed over every supply pin of their level, so optimistic | route-6, top-route-8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 20 of 20 (27 and 18 by the top's testbench alone), top 30 of 30 and 19 of 20 (see below) | sign-off runs of the partition (route-6 layout, commit 5d8a54c) and top-route-8 |
| Coverage | 90% of lines and branches | partition 99.3% and 96.5%, top 99.7% and 98.2% | route-6 (sign-off run of commit 5d8a54c), top-route-8 |
| Scan shift | every chain shifts | 8 of 8 chains at each level shift, lengths equal the lists | `make scan-sim-part scan-sim-top` |
| No unknown control output after reset | none | none in 400 cycles (Icarus, four states) | `make xcheck` |
| Withdrawn macros | none anywhere | none in either level's netlist, DEF or GDS | `make check-targets`, route-6, top-route-8 |

No target is missed. What the checks leave out, and the weaknesses found:

- The top's DRC (run top-route-8) counts nothing inside the partitions,
  which the sign-off command treats as black boxes judged by their own run.
  One of its decks listed 8 Metal2 shapes under the minimum area (M2.d,
  0.133 against 0.144 um2), two in each partition copy, at local (927.3,
  896.2) and (875.9, 2.8) um. The same shapes pass M2.d in the partition's
  own run, where the Via2 pad beside each is merged into them. The cause
  of the difference was not traced.
- The sign-off command's DRC does not check metal density, and neither
  level has metal fill.
- The sign-off command does not judge antennas on nets that cross into a
  partition, because the partition's abstract has no antenna values. The
  kit's antenna deck, run by hand on the GDS of run top-route-8 with only
  diodes over 0.16 um2 counted as protection, reads ratios of 284, 267 and
  218 against 200 at the delay cells behind `u_part0`'s inputs
  `xing_num[0]`, `xing_num[7]` and `cfg_clu_tol[7]`, and 209 inside a
  memory of `u_part0`. The top's diodes at the partition pins are not
  counted by that deck. A buffer beside each of these partition inputs at
  the top would part the long top wire from the partition's gates; it has
  not been laid out.
- The top's sign-off DRC takes 88 minutes (5,303 s in run top-route-8).
- The top's clk_core registers spread over 0.666 ns at the slow corner on
  the routed wires of run top-route-8 (0.445 ns at the tree stage of run
  top-route-7, 0.440 ns routed in run top-route-5), with every register
  within 0.35 ns of the mean. The cause of the growth has not been
  studied.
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
- Both IR figures are fed over every supply pin of their level, so they
  are optimistic.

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
both levels. It takes about five minutes.

## Build and sign-off

    make signoff

This rebuilds both levels from the committed files to GDS, runs the
sign-off command on the partition and then on the top, and then the
project's own checks: flat timing across the hierarchy (`make flat-timing`),
the targets that the command does not judge (`make check-targets`), the
scan-shift simulation of both levels and the four-state check. The
partition takes about 25 minutes to GDS on 8 threads and its sign-off run
about 20 (run route-6), the top about 80 minutes to GDS (run
top-route-7) and its sign-off run about 95 on 12 cores, most of it DRC
(run top-route-8). Every
stage saves a database, and make restarts from the first stage whose
inputs' contents changed. `make test-flat-timing` and
`make test-check-targets` show those two checks failing on damaged inputs.
