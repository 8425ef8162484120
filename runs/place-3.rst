place-3: the top's units held to their places
=============================================

Run place-2 left the top's units wherever the placer put them. The timer sat
2.3 mm east of the die centre, and lane 3's cells spread from x = 1.7 mm to
6.1 mm. Global placement now fences each unit's registers, and the gates
that feed only them, in a window of the band.

Flat synthesis had merged the four lanes' broadcast registers into one set
inside ``u_lane3``, so there was nothing to place over lanes 0 to 2.
Synthesis of the top now keeps the registers of every ``dht_top_lane`` copy
(108 registers a lane), which adds 238 cells and 10,800 um2.

The first attempt put lanes 1 and 2 over their pin gaps and the shared
logic in one 3.2 mm window. It read -2.368 ns: the count loop of
``u_fifo2`` ran through the accept and frame logic about 1.8 mm away and
back. The shared logic takes about 0.27 mm2 and the band is 227 um tall, so
the trigger units and the readout units each got a compact window of about
1.4 mm, and lanes 1 and 2 moved to the outer ends of their partitions.

Fences kept through detailed placement failed twice. The detailed placer
found no room for repair buffers over ``u_part1`` and ``u_part2``
(DPL-0036), and then failed on buffers added to a fence's group (DPL-0017).
The fences are now removed after global placement, and legalization moves
cells by a few microns.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition WNS / TNS (ns)
     - Top WNS / TNS (ns)
     - Top cells
   * - place-2
     - -0.007 / -0.007
     - -0.042 / -0.152
     - 15,727 synthesized
   * - place-3, shared logic in one window
     - -0.007 / -0.007
     - -2.368
     -
   * - place-3
     - -0.007 / -0.007
     - -0.052 / -0.126
     - 15,965 synthesized

The floorplan check now holds every lane register over its own partition
and every shared register inside the centre window, on the globally placed
database. It fails on a copy with lane 2's 216 registers moved 1728 um west.
The legalized positions were measured once and lie within the windows, but
the check does not read the legalized database. Routability was not judged:
a mid-session run reported about 15% of tiles overflowed in the placer's
routability estimate, and that was not compared with the run before the
fences.
