place-2: outline derived from the measured area
===============================================

The partition's width is set by its two latency-buffer banks, which stand
side by side on the north edge, and by the pin gap between them. The gap
was cut from 191 um to 119 um, which still holds the 195 north pins on two
layers. The height was derived from 52% routed utilization at the area that
place-1 measured, as the implementation plan shows, and came out at
899.64 um. The top keeps the aspect ratio of six: partitions on a 1728 um
pitch, a die of 6944.16 x 1156.68 um and a band of 234.36 um for its logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed utilization
     - WNS (ns)
     - TNS (ns)
     - Floorplan check
   * - partition
     - 48.4% (49.6% after repair)
     - -0.007
     - -0.007
     - passed
   * - top
     - 79.9%
     - -0.042
     - -0.152
     - passed

Both levels are within 5% of the period (WNS no worse than -0.42 ns). The
partition's worst path runs from ``rd_ready``, which is not registered at
the pin, to the load enable of the record register. The next runs through
the window's crossing-select mux, with each one-hot select bit driving about
156 loads, at +0.002 ns. The top's worst path runs from the lane FIFO's read
pointer into the frame's trailer sums, at about 26 logic levels.

Not checked here: hold, the clock tree and routing. The top was timed on
the partition's abstract from its placed database, so its figures are
estimates. The top's units were not yet held to their places in the band.
