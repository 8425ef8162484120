eco-1: repair after detailed routing
====================================

Run route-2 ended with setup, hold, slew, capacitance and fanout misses that
the flow could not touch, because it repaired timing only up to global
routing. A new stage (``make eco-part``, flow/dht_part/eco.tcl) now reads the
routed partition with its extracted wires, repairs slew, capacitance and a
fanout of 8, then setup at the slow corner and hold at both, legalizes only
the new and resized cells, takes the wires off every net whose pins changed
or moved, and routes those nets again with fill and antenna rounds.

This run applied the stage to the routed database of run route-2 (commit
8c91677), at 8 threads, in 262 s. The repair resized 20 cells and added 19
buffers for slew, capacitance and fanout, resized 10 cells for setup, added
79 hold buffers, and 188 nets were routed again.

.. code-block:: text

   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   [flow] eco slow setup: worst slack -0.039 ns, TNS -0.065 ns
   [flow] eco fast hold: worst slack 0.052 ns, TNS 0.000 ns
   [flow] eco: 0 router markers, see build/dht_part/eco_drc.rpt

.. list-table:: Flow timing on extracted wires
   :header-rows: 1

   * - Figure
     - before the stage
     - after the stage
   * - setup, slow (ns)
     - -0.262, TNS -2.494
     - -0.039, TNS -0.065
   * - hold, fast (ns)
     - -0.083, TNS -0.319
     - +0.052
   * - router markers
     - 0
     - 0

The repair expected +0.057 ns on the worst path and read -0.039 ns once the
resized nets were routed again. The path runs from ``rd_ready`` through a
``sg13g2_nand3_1`` that drives 107 fF, so the stage now keeps a setup margin
of 0.15 ns. The sign-off command was not run on this database, because the
partition was laid out again on its new outline straight after (run
route-3).
