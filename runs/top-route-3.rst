top-route-3: four global routes of the top that did not reach routing
=====================================================================

After run top-route-2 the top was built again from synthesis with the
vertex-limit registers kept in each lane, ``test_mode`` buffered and
repeaters on wires over 400 um (commit dd99b7f). Four attempts stopped
before detailed routing, each on a cause that the next one removed. All
four ran on the partition views of run route-4.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stop
     - Cause
     - Change for the next
   * - a
     - ``GRT-0232`` in timing repair, overflow 125 before it
     - one repeater net from the south strip to the band, straight over
       ``u_part3`` on TopMetal1: placement repeaters for ``test_mode``,
       whose pin stood on the west edge level with the partitions
     - ``scan_en`` and ``test_mode`` pins on the west edge of the band; no
       repeaters by wire length at placement
   * - b
     - ``GRT-0232`` in antenna repair
     - 4,481 repeaters on 2,573 wires over 400 um at global route, then
       diodes and jumpers at a ratio margin of 30
     - margin 10 again
   * - c
     - ``GRT-0232`` in antenna repair again, then a report after the save
       that had lost the global routes (``EST-0005``)
     - the repeaters by wire length
     - none at global route; timing reported ahead of the antenna repair
   * - d
     - ``DRT-0352 Input route guides are congested``
     - jumpers, and the global router's 5% reserve on Metal4 to TopMetal1,
       which left it ending with congestion after repair (``GRT-0115``)
     - diodes only, and no reserve above Metal3

Synthesis now keeps 424 registers in each lane (the four were 359, 255, 216
and 242 before), and the top has 16,632 cells of its own. The limit adders
are still shared at the centre, because synthesis merges equal
combinational logic, so the sum crosses the band to each lane's registers:
-3.06 ns at global route before repair, +0.30 ns after it.

The flow's report of the overflow after repair reads the congestion report
that global routing writes, and the incremental route after repair writes
none, so its figure of 0 there is not a measurement. The router's own
warning (``GRT-0115``) is the one to read.
