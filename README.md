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

The pictures are the routed partition and top, drawn from their GDS by
`make picture-final`. In the partition, the two latency-buffer banks lie on
the north edge with the pin gap between them, and the walk-correction and
time-of-flight tables on the south edge. The top holds the four partitions
in a row with the band of its own logic along the north edge.
`runs/dht_part_placed.png` and `runs/dht_top_placed.png` show the placed
cells by unit.

RTL freeze is declared at commit d4d19c2. From there on an RTL change needs
a reason from a report, a review or a failing test.

The partition signs off (SIGNOFF PASS, run route-4). The top has been
routed to GDS on the partition's signed-off views with no router markers
(run top-route-4). Its sign-off run, stopped during DRC, fails on setup
(-1.57 ns, on limit adders that synthesis shared between the lanes), slew,
capacitance and fanout, the skew at its port registers, and routing and LVS
where its row rails meet the partitions' edge rails. Every miss is listed
in `signoff/pending` and `runs/top-route-4.rst`. An RTL change that gives
each lane its own adders (commit eade597) passes the bench, but the top has
not been laid out on it yet. The partition misses the 52% utilization
target at 53.6%.

## Targets

Figures come from the sign-off command's runs unless the row names another
check. Partition figures are from run route-4 (commit 796f86e), top figures
from run top-route-4 (commit ff871d2).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition setup, routed, slow, OCV | 8.3167 ns | WNS +0.531 ns | route-6, 78f102f |
| Partition hold, fast | met | +0.043 ns | route-6, 78f102f |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC 0, LVS pass | route-6, 78f102f |
| Top setup, routed, slow, OCV | 8.3167 ns (core), 6.2375 ns (link) | WNS -1.570 ns, 98 endpoints, on the shared limit adders (missed) | top-route-4, ff871d2 |
| Top hold, fast | met | met in both modes (flat: +0.016 ns at func/fast) | top-route-4, ff871d2 |
| Top sign-off | SIGNOFF PASS | fails on slack, electrical, clocks (port skew), routing and LVS at the partitions' edges; DRC, equivalence, RTL comparison and levels not finished when the run was stopped; see `signoff/pending` | top-route-4, ff871d2 |
| Flat timing, both levels, both modes | met | setup -1.708 ns at func/slow (the same adders), hold met at both corners in both modes | `make flat-timing`, top-route-4 |
| Throughput | one hit per cycle per partition | 100% | bench `test=workload`, route-6 |
| Trigger latency | at most 27 cycles | 20 cycles | bench `test=latency`, route-6 |
| Readout latency | at most 15 cycles | 11 cycles | bench `test=latency`, route-6 |
| Partition cells | about 16,000 | 11,258 synthesized, 20,171 placed with tree, repair and fill-free cells | route-6, 78f102f |
| Top cells of its own | about 15,000 | 16,632 synthesized | top-route-4, ff871d2 |
| Partition utilization | 52% routed | 52.0% (1814.40 x 899.64 um) | route-6, 78f102f |
| Aspect ratio | about 6 | 5.998 (7232.16 x 1205.82 um) | `make check-targets`, top-route-2 |
| Channels between partitions | at most 40 um | 39.84 um | `make check-targets`, top-route-2 |
| Scan chains | 8 per partition, 8 at the top | 8 of 461 or 462 (partition), 8 of 2,434 to 2,440 with the partitions' chains inside (top) | floorplan check, top-route-4 |
| Pin edges, layers, unit places | as specified | floorplan and target checks pass | `make check-floorplan check-targets` |
| Clock skew and insertion | the plan's window of 0.5 ns | partition 0.522 ns skew, 2.315 ns insertion; top clk_core 4.020 ns mean insertion, port-register skew 0.531 ns (missed), clk_link skew 0.029 ns | route-4, top-route-4 |
| Static IR drop | 3% per rail, 1.5% to each level | partition 0.151%; top not reported (the run was stopped before its report); both fed over every pin, so optimistic | route-4, top-route-4 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | route-4, top-route-4 |
| Coverage | 90% of lines and branches | partition 99.3% and 96.5%, top 99.7% and 98.2% | route-4, top-route-4 |
| Scan shift | every chain shifts | 8 of 8 chains at each level shift, lengths equal the lists | `make scan-sim-part scan-sim-top` |
| No unknown control output after reset | none | none in 400 cycles (Icarus, four states) | `make xcheck` |
| Withdrawn macros | none anywhere | none in either level's netlist, DEF or GDS | `make check-targets`, top-route-2 |

Misses, with their best figures and what limits them:

- Partition utilization is 53.6% against 52%. The outline was derived from
  the routed area of run route-2, and the repair after routing then added
  651 cells. A width of about 1786.6 um at the same partition step would
  give about 52.8%.
- Top setup, electrical and port skew, as in the status above. The next
  build takes the RTL change, and the top needs the repair round after
  detailed routing that the partition has.
- Both IR figures are fed over every supply pin of their level, so they
  are optimistic.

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
partition takes about 30 minutes to GDS on 8 threads and its sign-off run
about 20, the top about an hour to GDS and its sign-off run longer. Every
stage saves a database, and make restarts from the first stage whose
inputs' contents changed. `make test-flat-timing` and
`make test-check-targets` show those two checks failing on damaged inputs.
