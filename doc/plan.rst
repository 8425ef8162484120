Implementation plan
===================

Alassio-DHT is the trigger path of the endcap timing-layer concentrator. It is
built on IHP SG13G2 as one hardened partition ``dht_part``, placed four times
(``u_part0`` in the west to ``u_part3`` in the east), under the top level
``dht_top``, which holds the shared logic. What is seen at the ports of both
levels is specified in the interface specification. This document gives the
clocking, the pipelines with their latency budgets, the memories, the
floorplan, the power grid, scan, and the sizes and margins they are derived
from.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (synthesized)
     - SRAMs
   * - partition
     - ``dht_part``
     - ``u_part0`` to ``u_part3``
     - 11,372 each
     - ``u_walk``, ``u_tof``, ``u_lb0``, ``u_lb1``
   * - top
     - ``dht_top``
     - one
     - 20,188 of its own
     - none of its own

The partition is instantiated with no parameter override. Its window depth
``WINDOW_DEPTH`` (D) may lie between 12 and 16 crossings and is set by its
default of 16.

Cell counts
~~~~~~~~~~~

The first plan estimated 16,000 cells for each partition and 15,000 for the
top's own logic, from the flop counts expected before any RTL was written.
The counts above replace those estimates. They are the synthesized netlists
of the release run ``release-5``, counted as the sign-off command's size
check counts them, with the SRAMs and the partition copies left out.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Level
     - Logic
     - Flops
     - Clock gates
     - Buffers and ties
     - Total
   * - partition (``release-5``)
     - 6,902
     - 3,692
     - 72
     - 706
     - 11,372
   * - top (``release-5``)
     - 13,378
     - 5,542
     - 90
     - 1,178
     - 20,188

The partition is smaller than its estimate at every allowed depth. Each
crossing of depth costs about 400 cells (run ``synth-1``), so depth 16, the
top of the range, gives the most cells and comes nearest to 16,000. The
window has 2,717 flops, close to the 2,600 that were planned, but the rest
of the partition has 975 flops where the estimate counted about 1,700. The
partition therefore has 3,692 flops instead of about 4,300. No logic was
added to reach the estimate.

The top is larger than its estimate because of two changes that its layout
forced. The first synthesis gave 15,727 cells with 3,852 flops (run
``synth-1``). Flat synthesis had merged the four lanes' vertex-limit
registers into one set at the centre, whose wires then crossed the band
(case T1 of the design review), so synthesis now keeps the registers of
every lane, which gave 16,632 cells (run ``top-route-3``). Commit eade597
then copies the vertex times and the threshold into each lane ahead of its
limit adders, because synthesis had still shared one set of adders between
the lanes. That gave 20,255 cells (run ``top-route-5``). Each of the four
vertex lanes now holds 518 flops. Nothing was removed to meet the estimate.

The layout adds cells at both levels. The flow removes the synthesized
buffers at the floorplan, builds the clock tree, gives every tied input its
own tie cell, and repairs slew, capacitance, wire length and hold on
placement and on the routed wires. The table counts the routed databases
of the same runs by instance name and cell type, fill cells apart.

.. list-table:: Cells in the routed database
   :header-rows: 1

   * - Kind
     - Partition (``route-6``)
     - Top (``top-route-8``)
   * - synthesized logic
     - 6,796
     - 13,407
   * - scan flops
     - 3,690
     - 5,542
   * - clock gates
     - 72
     - 90
   * - lockup latches
     - 0
     - 8
   * - tie cells
     - 4,129
     - 4,964
   * - clock tree buffers and inverters
     - 1,442
     - 1,619
   * - repair buffers
     - 2,806
     - 3,618
   * - port buffers
     - 242
     - 241
   * - hold delay cells
     - 756
     - 229
   * - antenna diodes
     - 238
     - 2,726
   * - total
     - 20,171
     - 32,444
   * - fill cells, not counted
     - 57,917
     - 133,169

The kit has no tap cells, so none are placed. The partition's total
equals the placed cells of its sign-off run. The top's total leaves out the
four partition copies.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 8.3167 ns (120.24 MHz)
     - 0.2495 ns
     - 0.05 ns
   * - ``clk_link``
     - ``clk_link``
     - 6.2375 ns (160.32 MHz)
     - 0.1871 ns
     - 0.05 ns
   * - shift
     - both clock ports
     - 40 ns (25 MHz)
     - 1.2 ns
     - 0.05 ns

The two functional clocks are asynchronous. The crossing clock (40.08 MHz) is
not a clock of the design. A crossing is three core cycles, counted by a
modulo-3 phase in the top's crossing timer, and every port is on
``clk_core`` or ``clk_link`` itself. In shift mode both clock ports carry the
same tester clock and are timed as one synchronous pair.

Each domain has its own reset port, asserted asynchronously and released
through a reset synchronizer (``dht_reset_sync``). The core reset reaches the
partitions through registers, the same number for each, so all four leave
reset in the same cycle as ``cmd_ready`` rises. The link-domain half of the
trigger FIFO is never reset by the core reset directly. A core reset is
synchronized into ``clk_link``, the link side stops on a ``clk_link`` edge,
and only then is the core write pointer cleared. Synchronized copies of each
domain's reset hold the other side of the FIFO, so the two pointers always
agree.

Clock trees and spread
~~~~~~~~~~~~~~~~~~~~~~

The partition's tree is built by the tree builder with IHP's fanout of 8.
Each memory clock pin hangs on a branch of its own that leaves the tree
early: a chain of ``sg13g2_buf_8`` cells, one every 400 um or less along
the way, the last one beside the pin, timed to reach the pin about 0.5 ns
ahead of the register mean. The memory pins lie at the partition's far
ends, several hundred um from any tree buffer that arrives early enough,
too far for a tree buffer to drive within the clock transition limit. The
top builds its
``clk_core`` trunk by hand along the middle of the band, from the
north-centre pin to a tap every 350 um for the band's registers and to one
buffer above each partition's clock pin. Delay cells ahead of the taps and
inside them line every tap up at the tree stage, on placement parasitics,
and the fix stage steps those same delay cells a size up or down on the
extracted wires until the spread stops shrinking, because routed wires move
the centre taps later against the far ones (run ``spread-1``). A delay
cell's step moves its branch by 80 ps or more, so the trim stage after the
fix stage sizes down single buffers of the tree on the branches of the
earliest and latest registers, judged in the target check's own measure,
until the spread is 20 ps under the limit, and routes their nets again
(run ``release-6``: 0.298 ns after the fix stage, 0.247 ns after two
buffers). ``clk_link`` has a local tree at the centre.

The spread of a clock at a level is the latest minus the earliest clock
arrival at that level's own registers, at the slow corner on the routed
wires. A register pair whose capture clock arrives later than its launch
clock loses that difference from its hold margin, and a pair whose launch
clock arrives later loses it from its setup margin. The allowed spread is
therefore the smaller of two budgets:

- The setup budget is the period, minus the setup uncertainty, minus the
  clock's worst register-to-register path timed with ideal clocks at the
  slow corner with OCV. In the signed-off runs that path takes 7.280 ns in
  the partition (route-6), 7.780 ns for the top's ``clk_core``, from the
  lane FIFO read pointer to the frame builder's ``ro_data`` register, and
  5.678 ns for ``clk_link`` (top-route-8).
- The hold budget is the margin of the shortest path at the fast corner.
  The shortest paths are scan links, where one flop's ``Q`` drives the next
  flop's ``SCD`` with no logic between them. For ``sg13g2_sdfrbpq_1`` the
  fast Liberty gives 0.119 ns from clock to ``Q`` and a hold time of
  -0.097 ns, so with 0.05 ns of hold uncertainty the budget is
  0.119 + 0.097 - 0.05 = 0.166 ns. Ideal-clock timing of the routed levels
  finds the same paths at 0.166 ns (partition), 0.167 ns (top ``clk_core``)
  and 0.170 ns (``clk_link``). Both routed levels spread 0.40 times as much
  at the fast corner as at the slow one (0.151 against 0.378 ns in run
  route-6, 0.265 against 0.666 ns in run top-route-8), so at the slow
  corner the hold budget allows a spread of the fast figure divided by
  0.40. The ratio falls where delay cells make up more of a branch (0.36
  after the balancing of run spread-1), so this figure is an estimate, and
  a spread near it should be confirmed at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Setup budget, slow (ns)
     - Hold budget, fast (ns)
     - Hold budget at slow (ns)
     - Allowed spread, slow (ns)
   * - ``dht_part``, ``clk_core``
     - 8.3167 - 0.2495 - 7.280 = 0.787
     - 0.166
     - 0.415
     - 0.415
   * - ``dht_top``, ``clk_core``
     - 8.3167 - 0.2495 - 7.780 = 0.287
     - 0.167
     - 0.417
     - 0.287
   * - ``dht_top``, ``clk_link``
     - 6.2375 - 0.1871 - 5.678 = 0.372
     - 0.170
     - 0.425
     - 0.372

A spread within the limit lets every register pair meet setup and hold
wherever its two registers hang in the tree. Note that the top's
``clk_core`` budget rests on the longest path of the routed top, so every
setup repair that shortens that path raises it. A partition copy's
registers arrive at its clock pin plus the partition's own arrivals from
that pin. They are not counted in the top's spread, because paths across
the partition edge are timed by flat timing, and each copy's mean arrival
must lie within the top's own register window. Both are read from flat
timing (func mode, slow corner, midway between early and late), where the
copy's pin is driven by the top's own tap. The partition's own run drives
its clock pin from the SDC's ``sg13g2_buf_4`` instead, and its register
mean from the pin (2.047 ns in run release-2) counts that driver's delay
into the pin's load a second time when added to the pin's arrival at the
top: flat timing read the copies of release-2 0.17 to 0.18 ns earlier than
that sum (run window-1). The layout steps aim the copies with the partition's register
mean from the pin at an ideal transition, which its views stage writes
(``dht_part_clock.txt``, 1.8185 ns on the release-2 partition); flat
timing read that partition's registers 1.879 to 1.888 ns after the tap's
output (run window-1).

Partition pipeline
------------------

All four partitions run in lock-step. The top delivers the crossing number to
their pins in the same cycle as it stands at the hit ports, so a partition
judges every hit against the crossing number at its pins. P is the depth of
the hit pipeline from the pins to the window.

.. list-table:: Hit path, for a hit transferred in cycle t
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - Hit and crossing number are registered at the pins
   * - t + 1
     - Run-enable, guard and lateness rules are judged, the target entry is
       found from the ring index and d, the walk-correction table is
       addressed
   * - t + 2
     - Table word is captured straight from the macro
   * - t + 3
     - Walk product and offset difference are formed, the target entry is
       decoded to one-hot
   * - t + 4
     - Corrected time is finished, the slot that the occupancy names is
       written through its clock gate and the occupancy is updated (P = 4)

The window entries hold no crossing tag. They are used in crossing order
around a ring whose index advances at every crossing start at the pins. The
entry of a hit's crossing is therefore the ring index minus d, known three
cycles before the write, and the entry select at the write is a register
output. The entry that the ring index names at a crossing start is the one
the next close empties and hands to the new crossing.

.. list-table:: Crossing path, counted from the close of crossing C
   :header-rows: 1

   * - Cycle
     - Step
   * - close(C) = 3 (C + D) + P
     - Oldest entry is read into the crossing-select register
   * - close(C) + 1
     - Both latency-buffer banks are written, clustering starts
   * - close(C) + 2 to + 4
     - Neighbour relations, connected clusters, seeds
   * - close(C) + 5 to + 7
     - Time-of-flight reads for clusters 0 to 2, one a cycle
   * - close(C) + 8 to + 10
     - Clusters 0 to 2 at the partition's ``clu_*`` pins

Because P + 8 = 12 is a whole number of crossings, the clusters of one crossing
fill the three cycles of one later crossing at the pins. The top gathers them
by the crossing phase and needs no end marker.

The readout side holds two accepts. With nothing queued, an accept at the
pins in cycle a reads both banks in cycle a + 1, or a + 2 when a bank write
takes that cycle, and the record's count word stands on ``rd_*`` in cycle
a + 4 or a + 5.

Latency budgets
---------------

Trigger latency runs from the close edge of crossing C to the ``clk_link``
edge that transfers C's last candidate. The bound is 27 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Total
   * - crossing-select register to last cluster at the partition pins
     - 10
     - 10
   * - lane band register, vertex test, centre register
     - 3
     - 13
   * - merge and candidate select
     - 2
     - 15
   * - FIFO entry write
     - 1
     - 16
   * - pointer synchronization and read (3 link cycles)
     - 2.25
     - 18.25
   * - link output register and four candidates (5 link cycles)
     - 3.75
     - 22
   * - margin
     - 5
     - 27

Readout latency runs from the edge of the accept's transfer on ``cmd_*`` to
the edge of the header's transfer on ``ro_*``. The bound is 15 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Total
   * - command register, decode and queue bypass, broadcast register
     - 2
     - 2
   * - partition input register to count word at the partition pins
     - 4 (5 with a bank write)
     - 7
   * - lane band register and centre register
     - 2
     - 9
   * - header build and output register
     - 2
     - 11
   * - margin
     - 4
     - 15

The bench measures both figures in its latency run. The floorplan must not
spend the margins on extra stages without a new budget.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_walk``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - walk correction
   * - ``u_tof``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - prompt time of flight
   * - ``u_lb0``, ``u_lb1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - latency buffer, slots 0 and 1, slots 2 and 3

Each macro sits behind a wrapper that ties ``A_DLY`` to 1 and the BIST port
off. The withdrawn ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` are removed from the run-time copy of the
kit that ``make kit`` writes, and the flow reads macros only from that copy, so
a netlist or floorplan that names either fails.

At the slow corner clock to ``A_DOUT`` is up to 6.73 ns for the 512x64, so
read data goes straight into a capture register placed at the macro's pin
edge and no logic stands before it. The macro clock pins hang on an early
branch of the partition's tree, which helps the read paths and the 1.38 ns
address and data hold times alike.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 1814.40 x 899.64 um (1.632 mm2), a whole number of
0.48 x 3.78 um sites. The two latency-buffer banks lie side by side along
the north edge, flush with the west and east corners, in R0 with their pins
facing south into the logic. The 245.4 um gap between them carries every
north-edge pin: the crossing and configuration inputs, the accept, the clock
and reset, the readout record and the cluster stream, in that order from
west to east. These are 195 pins, placed on Metal2 and Metal4 at 0.96 um on
each layer, so they need 94 um of the gap, and every pin keeps 0.3 um from
the Metal4 straps that run up the gap to the top rail.
``u_walk`` and ``u_tof`` lie along the south edge in MX with their pins facing
north, ``u_walk`` at the west corner beside the hit pins and ``u_tof`` at the
east corner. Hit input and walk correction sit in the south-west, the window
in the middle, clustering and residuals towards ``u_tof`` and the readout
under the banks. Scan inputs leave on the west edge and scan outputs on the
east edge, between the macro rows. Macro halos are 20 um.

Utilization is judged on the routed partition, macros, tree and repair
buffers included, fill left out. The outline was derived at RTL freeze from
the routed area of run ``route-2`` and derived again from run ``route-4``:
0.848 mm2 of cells and macros, of which the macros take 0.439 mm2. The height stays at 899.64 um (238 rows),
because the strip's height is set by its neighbours, and the width follows
from 52%, rounded to the site grid and to a partition step that is a whole
number of top straps. The first derived outline, 1760.16 um wide, read
52.1% in run ``route-3`` and 53.6% in run ``route-4``, once the repair after
routing had added its buffers. Utilization grew by 12.6% from placement to routing in run
``route-2``, so placement should read about 46%, and the floorplan check
holds placed utilization to 44 to 48.5%.

Top
~~~

The four partitions stand in a row on an 1836 um pitch from x = 36 um,
which leaves channels of 21.6 um between them, and every partition's west
edge lies on a multiple of the top's 36 um TopMetal1 strap pitch, so the
four copies see the same grid. The die is 7394.40 um wide and
1205.82 um high, an aspect ratio of 6.13. The height was set by an aspect
ratio of six on the first derived outline and is kept, because the strip's
height is set by its neighbours. A 22.68 um strip along the south edge
holds the hit and command port buffers, the partitions take 899.64 um, and
a 283.5 um band (75 rows) along the north edge holds the top's logic. The
top's rows stop one row short of each partition's north and south edges,
because the partition's edge rails reach 0.22 um beyond its outline and
shorted to the top's own rails beside them in run ``top-route-4``. They
stop nine sites (4.32 um) short of its sides, which leaves 3.84 um of
PWell between the top's NWell and the partition's, above the 3.2 um that
the kit's rule NBL.c asks between wells on different nets. At two sites
(run ``top-route-5``) the gap was 0.48 um. The band took 234.36 um in the first outline, and the top's
first global route (run ``top-cts-1``) overflowed there, because only
Metal3 and Metal5 run east to west over the band and the partitions block
Metal1 to Metal5. The partitions cover 73.2% of the die and the top's own
cells about 4%, so the top's floorplan check holds placed utilization,
partitions included, to 74 to 79%.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Interface
     - Edge
   * - hit stream k
     - south, under ``u_partk``
   * - commands
     - south, under the channel between ``u_part1`` and ``u_part2``
   * - readout, trigger, clocks and resets
     - north, centre
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - west
   * - ``scan_out``
     - east

Each lane's band registers stand above its partition. Lanes 0 and 3 stand
over their partitions' north pin gaps, and lanes 1 and 2 beside theirs on
the outer side, in windows 300 um wide. The band between the two inner pin
gaps (x from 2779 to 4615 um) holds the timer, command decoder,
configuration, merge and trigger FIFO in its west part, and the accept
queue, lane readout FIFOs and frame builder in its east part, split in
proportion to their cell area. In the first outline lanes 1 and 2 stood
about 700 um from their pin gaps, and their partition wires ran along the
band through the centre, where run ``top-cts-1`` overflowed. The far lanes
are about 2.7 mm from the centre, and every path between a partition and
the centre is registered at both ends, with the same register count for all
four lanes.

The flow fences each unit's registers, and the logic that feeds only them,
in its window for global placement. The fences are removed before timing
repair and legalization, which move cells by a few microns. Synthesis keeps
the registers of every ``dht_top_lane`` and ``dht_vertex_lane`` copy,
because flat synthesis would merge the four lanes' broadcast and
vertex-limit registers into one set (it did so in run ``top-route-2``). The floorplan check
holds every lane register over its own partition and every shared register
inside the centre window.

Power grid
----------

The partition routes signals and power on Metal1 to Metal5. Its grid is
Metal1 rails, Metal4 straps in the logic on a 50.4 um pitch and Metal5 straps
on a 30.24 um pitch over everything. The Metal5 pitch lies under the 38.8 um
height of a memory's ``VDD!`` pins, so every SRAM supply pin on Metal4 is
crossed by a strap of its net. The Metal5 straps are the partition's power
pins. The top owns TopMetal1 over the whole die, with vertical straps on a
36 um pitch from the south edge to the north edge, joined to each partition's
Metal5 straps. TopMetal2 stays clear for the chip's power.

Each TopMetal1 strap meets the top's Metal1 rails through a via stack whose
Metal4 pads are as wide as the strap. The router keeps its Metal4 wires
0.3 um clear of each strap's span, because it read those pads as narrower
and left wires 0.08 to 0.12 um from them. The top's north and south pins
keep 1.5 um clear of every strap for the same via stacks on the edge rails.

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add: 1.5% to the partition and 1.5% to the top. Each
level is analysed with ideal sources where the level above meets its grid.

The partition is fed where the top's TopMetal1 straps come down onto its
Metal5 straps through the top's 2 x 2 TopVia1 arrays. Because every
partition's west edge lies on the 36 um strap pitch, the four copies see the
same crossings, on a lattice of 36 x 30.24 um: 1500 for VDD (50 TopMetal1
straps over 30 Metal5 straps) and 1530 for VSS (51 over 30). The sources are
given in the partition's own coordinates, on its Metal5 wires.

The top is fed where the chip's TopMetal2 straps cross its TopMetal1
straps. The chip grid is not drawn yet, so the top is analysed with the
grid below, which chip integration must match or make denser.

.. list-table:: Assumed chip TopMetal2 grid
   :header-rows: 1

   * - Property
     - Value
   * - Direction
     - horizontal, across the top's vertical TopMetal1 straps
   * - Strap width
     - 10 um
   * - Pitch
     - 150 um for each net, VSS 75 um above VDD
   * - Position
     - first VDD strap centred at y = 37.5 um, first VSS strap at y = 112.5 um
   * - Crossings
     - 8 rows a net, 1640 points on 205 VDD straps and 1666 on 209 VSS straps

A pair of 10 um straps every 150 um takes 13% of TopMetal2, which leaves
most of the layer to the chip's bump and pad routing. The drop in the
TopMetal2 straps and their TopVia2 arrays belongs to the chip, so the
crossings are ideal sources here.

The pitch and the offset of the chip grid matter little. A strap of width w
and sheet resistance R carrying a load i per unit length between feeds P
apart drops at most i P\ :sup:`2` R / (8 w). The top draws 141.7 mW at 1.2 V,
118 mA a rail, of which the four partitions take 112.8 mW. Spread over
205 TopMetal1 straps of the 1205.82 um die height, that is 0.48 uA/um, and
with R = 0.021 ohm, w = 2.2 um and P = 150 um the strap drops 13 uV. A strap
fed at one end only would drop i L\ :sup:`2` R / (2 w), 3.3 mV (0.28%) over
the die height L. So the top meets its share as long as each TopMetal1 strap
meets at least one TopMetal2 strap of its net, and its drop lies in its own
rails and via stacks. In the partition, 23.5 mA a rail over 30 Metal5 straps
is 0.43 uA/um, and with R = 0.103 ohm and P = 36 um the Metal5 span between
two crossings drops 3 uV. The partition's drop lies in its rails, its
Metal4 straps and the memories' supply pins.

The feed points are written into the ``[power]`` tables of
``signoff/dht_part.toml`` and ``signoff/dht_top.toml`` by
``make feed-points``, from the routed databases of both levels. If you move
a partition or change either grid, run it again and commit the new lists.
``make check-targets`` fails while the committed lists differ from the
layout.

Current density
~~~~~~~~~~~~~~~

The sign-off command writes the current of every supply segment but does not
judge it. ``make check-targets`` holds each segment to the technology LEF's
``DCCURRENTDENSITY``: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5 and
15 mA/um on TopMetal1, 0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on
TopVia1. The width of a segment is taken from the wire or pin shape of its
net that holds it, and the cuts from the nearest via of its net. A segment
that matches no shape is given the layer's minimum width or one cut, which
overstates its density.

Port budgets
------------

The top's port budgets are the specification's: 3.3 ns of input delay on the
hit streams and 3.7 ns on the commands, 3.7 ns of output delay on the
readout and 2.5 ns on the trigger stream. The hit streams go from the top's
pins to the partitions' hit pins through port buffers and about 200 um of
wire, without a register, so a partition's hit inputs get the top's 3.3 ns
plus about 0.5 ns. Every other partition port is registered at both ends,
and the wire to the centre can be 2.6 mm long, so the partition leaves about
60% of the period to the top on its north edge. The constraints give the
figures.

Design rules
------------

The kit's Liberty files allow every pin 2.507 ns of transition and each
output 0.3 pF per unit of drive. Those limits are the last points of the
tables, where delays are read at the edge of what was characterized and a
slow edge costs short-circuit power. Both levels are held to tighter rules,
set by clock in the SDC and in each level's sign-off configuration
(``timing.max_slew_ns``), and every repair stage of the flow works to them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Derivation
   * - Data transition
     - 1.263 ns
     - The second-to-last input-transition index of the delay tables and of
       the flops' setup and hold tables. It is 15% of the 8.317 ns period,
       so a path of eight stages spends at most about a third of the
       period on edges at the slow corner.
   * - Clock transition
     - 0.329 ns
     - The table index that holds sign-off's 150 ps at clock pins at the
       typical corner, with the slow corner about twice as slow. ``make
       check-targets`` holds every pin of each level's clock network to
       it at the slow corner on the extracted wires, memory clock pins
       included, since the sign-off command judges only the data limit.
   * - Capacitance
     - 0.6 pF
     - The limit of the x2 cells, the largest load whose delay stays inside
       a x2 cell's tables. A x1 cell keeps its own 0.3 pF, and the
       transition limit binds a x1 or x2 driver near 0.6 of its load limit,
       where its output edge reaches 1.14 ns.

The static controls (``test_mode``, and ``scan_en`` in functional mode) get
no limit of their own. Their buffer trees are small, so they are held to the
data rule as well.

Scan and clock gating
---------------------

Each partition has eight scan chains, stitched by location and balanced
within 5%. Top chain k runs from ``scan_in[k]`` through chain k of
``u_part0`` to ``u_part3`` and then the top's own segment k to
``scan_out[k]``. The links between the partition copies are declared in
the top RTL, and the flow adds the top's own segment after global
placement. The link-domain flops come last in each chain, behind a
lockup latch (``sg13g2_dllrq_1``), and no chain ends on a synchronizer's
first stage.

Clock gates are ``sg13g2_slgcp_1`` behind the ``dht_clock_gate`` wrapper,
one for each register group with a common load enable, every window slot
included. In test mode every gate is open and every reset synchronizer is
bypassed.

Checks beyond sign-off
----------------------

The sign-off command times the top with the partition's Liberty views, so
paths inside a partition and the clock arrival at its registers are not in
the top's slack. ``make flat-timing`` times the whole design flat in
OpenSTA. It links the top's final netlist with the partition's netlist,
annotates the top with its own SPEF and each copy with the partition's
SPEF, and times every mode of the top's sign-off configuration at the slow
and the fast corner, one corner per session, because a session with both
corners mixes their clock latencies. It fails on any negative setup or hold
slack, on a missing copy or input, and on any connected driver without
parasitics. Drivers whose output reaches no other pin (the tree's dummy
loads and the unread memory outputs) are left out. The figures go to
``build/flat/summary.txt`` and the worst paths to
``build/flat/MODE_CORNER.rpt``.

``make check-targets`` holds the routed levels to the targets that the
sign-off command does not judge. You name the sign-off runs that it reads
with ``SIGNOFF_PART_RUN`` and ``SIGNOFF_TOP_RUN``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Partition routed utilization, fill left out
     - 52% within 1 point
   * - Channels between adjacent partitions
     - at most 40 um
   * - Die aspect ratio
     - 5.5 to 6.5
   * - Partitions
     - ``u_part0`` to ``u_part3`` west to east, in one row
   * - Pins of each level
     - on the edges of its pin plan
   * - Clock transition at each level's clock pins, slow corner
     - the SDC's clock limit, 0.3294 ns
   * - Clock spread at each level's registers, slow corner
     - the allowed spread of each clock and level, memory clocks ahead of
       the partition's register mean, and each copy's mean register arrival
       within the top's register window
   * - Static IR drop
     - 1.5% per rail at each level, 3% summed
   * - Supply current density
     - every segment within its layer's limit in the technology LEF
   * - Feed points
     - the lists in ``signoff/*.toml`` equal those written from the routed
       databases
   * - Withdrawn macros
     - none in either level's final netlist, DEF or GDS

The utilization tolerance covers about two rows of height. The allowed
spreads are derived under Clock trees and spread.

``make signoff`` rebuilds both levels to GDS, runs the sign-off command on
each and then these checks, the scan-shift simulation of both levels and
the four-state check.
