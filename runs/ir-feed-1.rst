ir-feed-1: static IR drop at the real feed points
=================================================

The IR figures of runs route-6 and top-route-8 fed each level over the whole
length of every supply pin, so the fed layer carried no current and the
figures said little about the grid. This run feeds the partition only at
the 2 x 2 TopVia1 arrays where the top's TopMetal1 straps land on its Metal5
straps, and the top only where an assumed chip TopMetal2 grid (10 um straps,
150 um per net) crosses its TopMetal1 straps. The grid and the derivation
are in the plan, under Power grid.

``make feed-points`` wrote the ``[power]`` sources of both configurations
from the signed-off databases of route-6 and top-route-8. Only the power
and IR checks were run, on those layouts, with two jobs each:

.. code-block:: text

   signoff run signoff/dht_part.toml --only power,ir -j 2 --out build/signoff/ir_part
   signoff run signoff/dht_top.toml --only power,ir -j 2 --out build/signoff/ir_top
   make check-targets SIGNOFF_PART_RUN=build/signoff/ir_part SIGNOFF_TOP_RUN=build/signoff/ir_top

.. code-block:: text

   [feed] u_part0 VDD fed at 1500 TopMetal1 crossings
   [feed] every copy sees the same VDD crossings
   [feed] u_part0 VSS fed at 1530 TopMetal1 crossings
   [feed] every copy sees the same VSS crossings
   [feed] top VDD: 8 TopMetal2 straps at y = 37.5 187.5 337.5 487.5 637.5 787.5 937.5 1087.5 um cross 205 TopMetal1 wires at 1640 points
   [feed] top VSS: 8 TopMetal2 straps at y = 112.5 262.5 412.5 562.5 712.5 862.5 1012.5 1162.5 um cross 209 TopMetal1 wires at 1666 points
   PASS  ir           2 of 2 items passed, 185 s
           note: static, with ideal supplies: VSS at the 1530 points of power.sources; VDD at the 1500 points of power.sources
   PASS  ir           2 of 2 items passed, 313 s
           note: static, with ideal supplies: VSS at the 1666 points of power.sources; VDD at the 1640 points of power.sources
   [check] pass IR drop on VDD across the levels 0.114%, limit 3.0%
   [check] pass IR drop on VSS across the levels 0.192%, limit 3.0%

Both levels stay far inside their 1.5%, so neither grid was changed. The
crossings are dense (a 36 x 30.24 um lattice in the partition, 150 um rows
on 36 um straps at the top), and the drop of each level lies in its lower
layers, not in the fed layer. The partition's worst point is still the VSS
pin of ``u_walk`` at (12.32, 211.78) um, and the top's worst points are
still clock buffers in the band. The sign-off command turns each source
point into a square as wide as the strap under it (2.2 um, in
``ir/VDD.tcl``).

.. list-table:: Static drop, fed over every pin (route-6, top-route-8) and at the feed points (this run)
   :header-rows: 1

   * - Level
     - Rail
     - All pins
     - Feed points
     - Limit
   * - partition
     - VDD
     - 0.071% (0.854 mV)
     - 0.073% (0.877 mV)
     - 1.5%
   * - partition
     - VSS
     - 0.154% (1.844 mV)
     - 0.154% (1.847 mV)
     - 1.5%
   * - top
     - VDD
     - 0.036% (0.430 mV)
     - 0.041% (0.492 mV)
     - 1.5%
   * - top
     - VSS
     - 0.036% (0.435 mV)
     - 0.038% (0.451 mV)
     - 1.5%
   * - both levels
     - VDD
     - 0.107%
     - 0.114%
     - 3%
   * - both levels
     - VSS
     - 0.190%
     - 0.192%
     - 3%

The current density check (``flow/check_current.py``) was run on these two
runs and on the sign-off runs of route-6 and top-route-8. The table gives the
worst segment of each layer over both rails. With every pin fed, the fed
layer (the partition's Metal5, the top's TopMetal1) carried no current at
all, which is why the old figures hid the straps.

.. list-table:: Worst current density, share of the technology LEF's limit
   :header-rows: 1

   * - Level
     - Layer
     - Limit
     - All pins
     - Feed points
   * - partition
     - Metal1
     - 1 mA/um
     - 0.204 mA/um (20.4%)
     - 0.206 mA/um (20.6%)
   * - partition
     - Via1 to Via3
     - 0.4 mA/cut
     - 0.0106 mA (2.7%)
     - 0.0105 mA (2.6%)
   * - partition
     - Metal4
     - 2 mA/um
     - 0.024 mA/um (1.2%)
     - 0.024 mA/um (1.2%)
   * - partition
     - Via4
     - 0.4 mA/cut
     - 0.0066 mA (1.6%)
     - 0.0064 mA (1.6%)
   * - partition
     - Metal5
     - 2 mA/um
     - 0
     - 0.033 mA/um (1.7%)
   * - top
     - Metal1
     - 1 mA/um
     - 0.173 mA/um (17.3%)
     - 0.177 mA/um (17.7%)
   * - top
     - Via1 to Via4
     - 0.4 mA/cut
     - 0.0047 mA (1.2%)
     - 0.0046 mA (1.2%)
   * - top
     - Metal5 (partition pins)
     - 2 mA/um
     - 0.103 mA/um (5.1%)
     - 0.121 mA/um (6.0%)
   * - top
     - TopVia1
     - 1.4 mA/cut
     - 0.052 mA (3.7%)
     - 0.060 mA (4.3%)
   * - top
     - TopMetal1
     - 15 mA/um
     - 0
     - 0.230 mA/um (1.5%)

The Metal1 rows are segments on cell pins that the check could not match to
one pin rectangle, so they are sized at the layer's minimum width of
0.16 um and overstated. Every via segment was matched to a via of its net.

``make test-check-targets`` passed. It shows the current check failing on a
top run with its largest VDD current raised a thousandfold
(``FAIL current density dht_top VDD TopMetal1 worst 174.8636 mA/um against
15``) and on a partition run without current files, and the feed-point
check failing on a partition configuration that lacks one point.

What was not checked:

- The full sign-off runs were not repeated with the feed points. The
  ``[power]`` tables take effect in the next sign-off run of each level.
- The drop in the chip's TopMetal2 straps, TopVia2 arrays and bumps is not
  in either figure. It belongs to chip integration, which must keep the
  assumed grid or a denser one.
- The top sees each partition through its abstract, drawing the 28.2 mW of
  its own run at its Metal5 pins. The partition's inner drop is added
  through the sum across the levels, not solved together.
- The cut limits are read per cut. Read per square micron of cut instead,
  a 0.19 um Via1 to Via4 cut would be allowed 0.0144 mA, and the worst via
  (0.0105 mA) would still pass.
- Only the static drop at the typical corner was analysed, as the sign-off
  command does. No dynamic drop was computed.
