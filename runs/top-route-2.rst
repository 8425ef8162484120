top-route-2: the top to GDS, first sign-off checks
==================================================

The top was built to GDS on the signed-off partition's views (run route-4,
commit 796f86e): global route with no overflow and +0.030 ns setup,
+0.021 ns fast hold, detailed route with 0 router markers after two antenna
rounds. The extracted result read -1.719 ns setup at the slow corner. The
sign-off command was started on it and stopped after its first checks, to
rebuild the top with the fixes below. Flat timing and the target checks ran
on it in full.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.5049 ns (at least 0), u_trigger.u_lane0.vertex_limit[116]$_DFF_P_/Q to u_trigger.u_lane3.u_lane_gate.u_icg/GATE
   fail hold/shift/slow_1p08V_125C: -3.007 ns (at least 0), u_trigger.u_link.link_active$_DFF_PN0_/Q to u_trigger.u_fifo.u_link_sync.stage1$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 235 pins over; worst partition_diode_918/A 16.59 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 40 pins over; worst u_trigger.u_lane2.late_fields[8]$_DFF_P_/Q 485.8 fF (at most 300)
   fail nets: 19 nets break an antenna rule: _02579_ on Metal3 at _19716_/B (ratio 454.40, at most 200.00), ...
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_trigger.u_fifo.write_bin[2] (clk_core) to u_trigger.u_link.g_write_sync[2].u_write_sync.stage1 (clk_link)
   fail macros: 24 of 484 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...

Causes and fixes, each in the next run (top-route-3):

- Flat synthesis had merged the four lanes' vertex-limit registers back into
  lane 0's, because they are equal, so lane 3 was again 2.7 mm from its
  limits. Synthesis now keeps the registers of every ``dht_vertex_lane``.
- ``test_mode`` is held by case analysis in the flow, so repair left its
  7 mm net unbuffered. It is freed for ``repair_design`` at placement.
- The lanes' ``late_fields`` wires to the merge were left at up to 486 fF.
  Repair now puts repeaters on every wire over 400 um, and the setup repair
  at global route keeps 0.3 ns, because the readout's FIFO read mux read up
  to 0.76 ns worse after detailed routing than at global route.
- In shift mode the two clocks are timed as one, but their trees differ by
  about 3.5 ns. The functional crossings into synchronizer first stages carry
  nothing while the chains shift, so their hold check is cut in shift mode.
- Synthesis keeps the write pointer's binary bit 2 for its Gray bit 2, so
  the crossing list names it, as it already named the read pointer's.
- The partitions' scan inputs are rewired by the chain stitching, so they
  are listed among the inserted ports.

.. list-table:: Flat timing of this top (``make flat-timing``)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - func, slow
     - -1.719 / -26.875
     - +0.196 / 0
   * - func, fast
     - +2.279 / 0
     - +0.029 / 0
   * - shift, slow
     - +14.399 / 0
     - -3.043 / -11.551
   * - shift, fast
     - +16.964 / 0
     - -1.328 / -5.091

``make check-targets`` passed the aspect ratio (5.998), the partition order
and row, the three channels (39.84 um), the pins of both levels, the
partitions' registers against the top's mean (within 0.16 ns) and
``clk_link`` (0.012 ns), and found no withdrawn macro in either level's
netlist, DEF or GDS. It failed on the partition's utilization (53.6%) and on
the top's ``clk_core`` spread, 3.403 to 4.252 ns around a mean of 4.006 ns,
whose early and late ends are both in the merge. The checks that did not
finish before the stop (routing, LVS, DRC, IR and mutants) were not seen.
