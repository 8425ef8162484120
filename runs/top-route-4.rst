top-route-4: the top to GDS and its full sign-off run
=====================================================

The top was built from synthesis to GDS on the signed-off partition's views
(commit ff871d2) and the sign-off command was started on every check. Flat timing, the target checks and the
scan-shift simulation of both levels ran on it too.

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 16,632 cells of the top's own, 424 registers in each lane
   * - clock tree, slow corner
     - ``clk_core`` 4,669 registers, insertion 4.020 ns mean, 3.474 to
       4.313 ns; ``clk_link`` 57 registers, 0.496 ns, skew 0.029 ns
   * - global route
     - no overflow, setup +0.301 ns, fast hold +0.010 ns
   * - detailed route
     - 0 router markers and no antenna net after the first pass, 11
       minutes on 8 threads; setup -1.708 ns (TNS -59.0), fast hold
       +0.050 ns

.. list-table:: Sign-off results that fail
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.570 ns at func/slow, 98 of 10,009 endpoints, from
       ``u_config.late_thr`` through the limit adders to the lanes'
       ``vertex_limit`` registers; hold passes in both modes
   * - electrical
     - 112 pins over slew (worst 4.05 ns against 2.507 at
       ``u_config.table_valid[1]``), 59 over capacitance (the lanes'
       ``late_fields`` outputs, up to 476 fF against 300), the
       ``clk_link`` root buffer at a fanout of 16
   * - clocks
     - skew at the port registers 0.531 ns against 0.5
       (``u_cmd.word_valid`` at 3.356 ns, mean 3.887 ns)
   * - routing
     - 18 shorts between VSS and the partitions' Metal1 obstruction, along
       their south and north edges
   * - lvs
     - 8 places where a top wire touches a partition's edge Metal1, and
       two shorts that join VDD and VSS to port nets through them

Passed: lock, size, design, structure, bench, placement, crossings, grid,
antenna, parasitics, corners, macros, coverage, constrained, exceptions,
sdc, gatesim, power, mutants and ir (fed over all 603 TopMetal1 pin shapes
of each net, so optimistic). DRC was still running after 50 minutes, with
equivalence, the RTL comparison and the levels check queued behind it,
when the run was stopped to land the work, so those four have no result
for this top.

``make check-targets`` on this top passed the aspect ratio (5.998), the
partition order and row, the three channels (39.84 um), the pins of both
levels, ``clk_link`` (0.033 ns) and each partition's registers against the
top's mean (within 0.13 ns), and found no withdrawn cell. It failed on the
partition's utilization (53.6%), on the top's ``clk_core`` spread (3.357 to
4.201 ns around 3.889 ns) and on the top's IR drop, because the stopped
run wrote no report. The scan-shift simulation passed every chain of both
levels (top chains of 2,434 to 2,440 elements).

Causes and next steps:

- Synthesis still shared the limit adders at the centre, because the four
  lanes' adders had the same inputs. Commit eade597 copies the vertex
  times and threshold into each lane first (bench, mutants and coverage
  pass), and the top has not been laid out on it yet.
- Slew and capacitance misses are long band wires that the repair at
  global route read as shorter than the router made them. The partition's
  repair round after detailed routing (``make eco-part``) closed the same
  kind of miss there, and the top needs its own.
- The partition's Metal1 rails at its north and south edges reach 0.22 um
  beyond its outline, where the top's rows end on rails of their own. The
  top's rows next to a partition need to stop one row short, or the
  partition's edge rails need to stay inside its outline.
- Flat timing fails only on the same limit-adder paths (func/slow setup
  -1.708 ns); hold is met in both modes at both corners, partitions
  included (+0.016 ns at func/fast).
