# Alassio-DHT

Alassio-DHT is the delayed-hit cluster trigger core of an endcap timing-layer
concentrator, on IHP SG13G2 at 120.24 MHz. It takes a 32-bit hit stream from
each of four sensor modules, corrects and reorders the hits, clusters each
crossing across the module's two sensors, and sends late clusters as trigger
candidates on a 32-bit stream into a 160.32 MHz link. It keeps every
crossing's hits for 512 crossings and reads them out on accept. The design is
one hardened partition `dht_part` with four SRAMs, placed four times, under
the top level `dht_top`.

![Placed partition](runs/dht_part_placed.png)

The picture shows the placed partition: the two latency-buffer banks on the
north edge with the pin gap between them, the walk-correction and
time-of-flight tables on the south edge, the window in blue, clustering in
green and the hit path in cyan.

The design is not signed off. The partition has been routed to GDS, and its
sign-off run passes DRC, LVS and routing but fails on setup, hold, slew and
two antenna nets (run route-2, listed in `signoff/pending`). The top has been placed on
the partition's placed views.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow with OCV | 8.3167 ns | WNS -0.007 ns (partition), -0.052 ns (top), placed, ideal clocks | place-3, 6217400 |
| Link clock | 6.2375 ns | included in the top's figure | place-3, 6217400 |
| Partition setup, routed, extracted | 8.3167 ns | WNS -0.249 ns, TNS -1.906 ns | route-2, 8c91677 |
| Partition hold at slow and fast | met | +0.124 ns (slow), -0.032 ns (fast) | route-2, 8c91677 |
| Top hold | met | not run | |
| Throughput | one hit per cycle per partition | 100% | bench `test=workload`, 2a935f1 |
| Trigger latency | at most 27 cycles | 20 cycles | bench `test=latency`, 2a935f1 |
| Readout latency | at most 15 cycles | 11 cycles | bench `test=latency`, 2a935f1 |
| Partition cells | about 16,000 | 11,287 at depth 16 | synth-1 |
| Top cells of its own | about 15,000 | 15,965 | place-3, 6217400 |
| Partition utilization | 52% routed | 54.5% routed (48.4% placed) | route-2, 8c91677 |
| Aspect ratio | about 6 | 6.00 (6944.16 x 1156.68 um) | place-2, e27e429 |
| Channels between partitions | at most 40 um | 39.84 um | place-2, e27e429 |
| Scan chains | 8 per partition, 8 at the top | 8 of 461 or 462 (partition), 8 of 2,356 to 2,358 (top) | place-3, 6217400 |
| Pin edges, layers, unit places | as specified | floorplan check passed | place-3, 6217400 |
| Static IR drop | 3% per rail, 1.5% to each level | partition 0.094%, fed over every Metal5 pin, so optimistic; top not run | route-2, 8c91677 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 18 of 20, top 30 of 30 and 17 of 20 | `signoff run --only mutants`, a4004ce |
| Coverage | 90% of lines and branches | partition 99.3% and 96.5%, top 99.7% and 98.2% | `signoff run --only coverage`, 5435a0e |
| Scan shift | every chain shifts | 8 of 8 chains at each level, lengths as listed | `make scan-sim-part scan-sim-top`, 6217400 |
| No unknown control output after reset | none | none in 400 cycles (Icarus, four states) | `make xcheck`, 38447d8 |
| Partition DRC and LVS | clean | DRC 0, LVS passes, 0 router markers | route-2, 8c91677 |
| Withdrawn macros | none anywhere | none in netlists and databases | `make check-withdrawn` |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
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
OpenROAD, Verilator, KLayout (its Python module, for the pictures) and
Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT`. `make kit` writes a
run-time copy of the kit's SRAM views without the withdrawn
`RM_IHPSG13_1P_1024x64_c2_bm_bist` and `RM_IHPSG13_1P_2048x64_c2_bm_bist`,
and the flow reads macros only from it.

## Test

    make test

This runs what CI runs: the locked-limit check, the model's own checks, a
check that the committed bench cases equal their generator's output, the
sign-off command's design, bench, mutant and coverage checks at both levels, the flow
through global placement of the partition with its gate on unconstrained
endpoints, unmatched constraints, illegal macros and open supplies, the
floorplan check and its failure case, the four-state check and the
partition's scan-shift simulation with their failure cases, the
withdrawn-macro check and its failure case, and `signoff run --early` at
both levels. `make scan-sim-top` shifts every chain of the top, with the
partitions' chains inside, in about two and a half minutes, and is left out
of CI.

`make place-part abstract-part place-top` places both levels, and
`make picture` draws the pictures under `runs/`.
