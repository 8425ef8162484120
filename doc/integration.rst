Integration notes
=================

``dht_top`` is a hard block of 7394.40 x 1205.82 um that holds the whole
trigger path of the concentrator. It contains four copies of the hardened
partition ``dht_part`` in a row and a band of shared logic along its north
edge. You place it in the chip as one macro, clock it with ``clk_core`` and
``clk_link``, feed it on TopMetal1 from your TopMetal2 grid and route to its
pins on the south, north, west and east edges.

Unless a row names another run, the figures below come from the clean
build of release 1.0 (run ``release-2``) or, where a table names them, the
partition run ``route-7`` and the top run ``top-route-9``. The floorplans, pins and
straps of both levels are those of runs ``route-6`` and ``top-route-8``,
which the tables that name those runs were read from. After a new run,
rebuild the views with ``make views`` and refresh the figures from its
output.

Views
-----

``make views`` collects the hand-off views of both levels into
``build/views/dht_part/`` and ``build/views/dht_top/``. Each view is a link
to the build result that it stands for, and ``MANIFEST`` in each folder
gives the MD5 sum and the source of every view. Copy the folders with
``cp -rL`` to get the files rather than the links. None of the views is
committed.

.. list-table:: Views of each level (``LEVEL`` is ``dht_part`` or ``dht_top``)
   :header-rows: 1

   * - View
     - File in ``build/views/LEVEL/``
     - Made by
   * - GDS
     - ``LEVEL.gds``
     - the final stage. The top's holds the partition's GDS merged in.
   * - Abstract LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then
       ``flow/lef_notch.py`` and ``flow/lef_antenna.py``
   * - Liberty models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one OpenROAD session per corner
   * - Netlist with scan
     - ``LEVEL.v``
     - the final stage
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the final stage
   * - Constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - ``flow/views_sdc.tcl``, one session per mode and corner
   * - Clock arrivals
     - ``LEVEL_CORNER_clocks.txt``
     - ``flow/views_sdc.tcl`` in ``func``
   * - Scan chains
     - ``LEVEL_scan_chains.txt``
     - the scan stage
   * - Read-back
     - ``readback/CORNER.rpt``, ``readback/LEVEL_wrapper.v``
     - ``flow/views_readback.tcl``

``make views`` depends on the layout targets, so it rebuilds any stage whose
inputs have changed. To take whatever the build folder holds without
running the layouts again, use ``make -o final-part -o final-top views``.
The top's abstract, models and constraints are written to
``build/dht_top/handoff/``, because the top's stream-out reads every LEF
beside its DEF. The partition's abstract and models are written by
``make views-part`` as before.

The last step of ``make views`` runs the GDS merge check (``make
check-merge``), which compares every partition copy in the top's GDS with
the partition's own GDS. ``MERGE_CHECK=`` on the command line leaves it out,
and the target then prints that the check was not run.

The read-back links each level's abstract and models in a wrapper and times
it in OpenROAD at every corner. On the views of run ``release-6`` (the
stage inputs of commit 877838a) it read:

.. list-table:: Read-back of the models (run ``release-6``, ``func``)
   :header-rows: 1

   * - Level
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``dht_part``
     - slow
     - +0.500
     - +0.393
   * - ``dht_part``
     - typ
     - +1.530
     - +0.206
   * - ``dht_part``
     - fast
     - +2.059
     - +0.113
   * - ``dht_top``
     - slow
     - +0.327
     - +0.661
   * - ``dht_top``
     - typ
     - +1.750
     - +0.381
   * - ``dht_top``
     - fast
     - +2.393
     - +0.232

The wrapper's clocks are created at the block's clock pins, and the chip's
registers sit on a virtual clock at the mean register arrival, as a tree
balanced to the block would clock them. The port budgets, loads and drivers
are those of the hand-off constraints. The figures are the port paths as
the chip sees them through the models, not the block's internal paths,
which the sign-off runs time.

``make test-views`` shows the read-back failing on a top abstract without
the pin ``trg_valid``, on one in which ``hit0_data[5]`` has no antenna area,
and on a top model cut in half.

Outline and pins
----------------

The outline is 7394.40 x 1205.82 um. The four partition copies stand in R0
from west to east in the order below, with channels of 21.6 um between
them. The table is printed by ``flow/views_pins.tcl`` from the routed
database of run ``top-route-8``::

    DB=build/dht_top/final.odb openroad -no_init -exit flow/views_pins.tcl

.. list-table:: Partition copies
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
   * - ``u_part0``
     - 36.00 to 1850.40
     - 22.68 to 922.32
   * - ``u_part1``
     - 1872.00 to 3686.40
     - 22.68 to 922.32
   * - ``u_part2``
     - 3708.00 to 5522.40
     - 22.68 to 922.32
   * - ``u_part3``
     - 5544.00 to 7358.40
     - 22.68 to 922.32

Positions are pin centres, along x on the north and south edges and along y
on the west and east edges. Hit stream k enters under ``u_partk``.

.. list-table:: Pins by interface (run ``top-route-8``)
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - From (um)
     - To (um)
     - Layer
   * - ``hit0_*``
     - south
     - 34
     - 901.44
     - 942.72
     - Metal2
   * - ``hit1_*``
     - south
     - 34
     - 2736.00
     - 2778.24
     - Metal2
   * - ``cmd_*``
     - south
     - 18
     - 3686.40
     - 3707.52
     - Metal2
   * - ``hit2_*``
     - south
     - 34
     - 4573.44
     - 4614.72
     - Metal2
   * - ``hit3_*``
     - south
     - 34
     - 6408.00
     - 6450.24
     - Metal2
   * - ``trg_*``
     - north
     - 34
     - 3655.68
     - 3746.88
     - Metal2
   * - ``ro_*``
     - north
     - 34
     - 3656.64
     - 3728.64
     - Metal2
   * - ``rst_core_n``
     - north
     - 1
     - 3686.40
     - 3686.40
     - Metal2
   * - ``rst_link_n``
     - north
     - 1
     - 3724.80
     - 3724.80
     - Metal2
   * - ``clk_link``
     - north
     - 1
     - 3747.84
     - 3747.84
     - Metal2
   * - ``clk_core``
     - north
     - 1
     - 3846.72
     - 3846.72
     - Metal2
   * - ``scan_in[7:0]``
     - west
     - 8
     - 700.98
     - 709.80
     - Metal3
   * - ``test_mode``
     - west
     - 1
     - 942.90
     - 942.90
     - Metal3
   * - ``scan_en``
     - west
     - 1
     - 944.16
     - 944.16
     - Metal3
   * - ``scan_out[7:0]``
     - east
     - 8
     - 598.92
     - 607.74
     - Metal3

The abstract obstructs Metal1 to TopMetal1 over the whole block, with a
notch in the obstruction at each pin so that your router reaches the pin
along its own layer. TopMetal2 is free over the whole block. Note that the
abstract's obstructions and supply straps reach from y = -0.63 um to
1206.45 um, which is 0.63 um beyond the outline on the south and north
edges, because the top's TopMetal1 straps overhang the die by that much
(see below). Keep that much room to any neighbour on TopMetal1.

Every signal pin of the abstract carries antenna values. An input states
the gate area behind it and an output the diffusion area of its driver, with
the partial metal area of the block's own wire on each layer. Your antenna
check and repair must use them, because the block's own run judges only
its side of each pin.

Power
-----

The block has two supplies, ``VDD`` (1.2 V nominal) and ``VSS``. Its power
pins are vertical TopMetal1 straps that run across the whole height. Connect
your TopMetal2 straps to them with TopVia2 wherever they cross.

.. list-table:: TopMetal1 supply straps (run ``top-route-8``)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Centres (um)
     - Pitch (um)
     - y (um)
   * - ``VDD``
     - 205
     - 2.20
     - 27.00 to 7371.00
     - 36.00
     - 0.00 to 1206.45
   * - ``VSS``
     - 206
     - 2.20
     - 9.00 to 7389.00
     - 36.00
     - -0.63 to 1205.82
   * - ``VSS``
     - 3
     - 2.20
     - 1855.28, 3692.96, 5528.36
     -
     - 14.49 to 930.51

The three short ``VSS`` straps stand in the channels between the partitions
and are part of the block's own grid. Inside each partition, the top's
TopMetal1 straps come down onto the partition's Metal5 straps (30.24 um
pitch), which are the partition's power pins. TopMetal2 must stay clear
over the block for your power grid, and the block places nothing on it.

The static IR-drop limit of 3% per rail is shared out as 1.5% to each
level, because the drops of the two levels add. Each partition is fed only
at the TopMetal1 crossings above it (1500 for VDD and 1530 for VSS, the
same in every copy), and the top only where an assumed chip TopMetal2 grid
crosses its TopMetal1 straps. The assumed grid has straps 10 um wide, every
150 um for each net, with VDD from y = 37.5 um and VSS from y = 112.5 um
(plan, Power grid). A sparser grid of yours must be checked again. The
sign-off configurations list every feed point, written by
``make feed-points``.

.. list-table:: Static IR drop and power (``func``, typical corner)
   :header-rows: 1

   * - Level
     - Run
     - Power (mW)
     - IR drop, worst rail
   * - ``dht_part``
     - ``release-6``
     - 28.3
     - 0.140% (VSS)
   * - ``dht_top``, partitions included
     - ``release-6``
     - 142.3
     - 0.043% (VDD)

The sum across the levels is 0.089% on VDD and 0.177% on VSS (run
``release-6``). The worst supply current density is 22.3% of the
technology LEF's limit, on the partition's VSS Metal1 at the layer's
minimum width, and every layer and cut above Metal1 stays under 7%
(``make check-targets``, run ``release-6``).

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Pin capacitance (slow)
   * - ``clk_core``
     - 8.3167 ns (120.24 MHz)
     - chip clock pad
     - 43.7 fF
   * - ``clk_link``
     - 6.2375 ns (160.32 MHz)
     - uplink serializer
     - 70.6 fF

The two functional clocks are asynchronous. ``clk_link`` must be
frequency-locked to four thirds of ``clk_core``, because the trigger link
carries exactly four candidates per crossing and has no spare rate. In
``shift`` both ports must carry the same 25 MHz waveform, because the chains
cross from ``clk_core`` to ``clk_link`` flops behind lockup latches and the
two clocks are timed as one. Each port was timed with an ``sg13g2_buf_4``
driver, and its transition must stay under 0.3294 ns, the clock limit of
the block's constraints.

The port budgets count from the mean clock arrival at the block's
registers. Your tree must therefore clock the registers that talk to the
block that much later than the edge at the block's clock pin. The table
gives, for each clock and corner, the mean arrival and the earliest and
latest register, each midway between its early and late arrival, with
clock gates and the partitions left out. It was printed by ``make views``
(``flow/views_sdc.tcl``) on the flow's extracted SPEF. The typical rows
rest on the flow's typical SPEF, which is about 10% under the rules'
nominal values (see the last section).

.. list-table:: Register clock arrival after the clock pin (run ``release-6``)
   :header-rows: 1

   * - Level and clock
     - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``dht_top`` ``clk_core``
     - slow
     - 3.671
     - 3.540
     - 3.787
     - 0.247
   * - ``dht_top`` ``clk_core``
     - typ
     - 2.258
     - 2.179
     - 2.343
     - 0.164
   * - ``dht_top`` ``clk_core``
     - fast
     - 1.529
     - 1.482
     - 1.592
     - 0.110
   * - ``dht_top`` ``clk_link``
     - slow
     - 0.561
     - 0.551
     - 0.569
     - 0.018
   * - ``dht_top`` ``clk_link``
     - typ
     - 0.333
     - 0.327
     - 0.338
     - 0.010
   * - ``dht_top`` ``clk_link``
     - fast
     - 0.220
     - 0.216
     - 0.224
     - 0.008
   * - ``dht_part`` ``clk_core``
     - slow
     - 2.095
     - 1.974
     - 2.240
     - 0.266
   * - ``dht_part`` ``clk_core``
     - typ
     - 1.285
     - 1.201
     - 1.378
     - 0.177
   * - ``dht_part`` ``clk_core``
     - fast
     - 0.871
     - 0.809
     - 0.937
     - 0.128

The top's ``clk_core`` rows count only the top's own registers. The
registers inside the partitions are clocked through each copy's
``clk_core`` pin, and the models give the partition's insertion from that
pin (1.289 to 2.055 ns at the slow corner, 0.550 to 0.888 ns at the fast
corner, run ``release-6``). The global-route stage balances the top's taps
on the routed wires with each copy counted at its pin plus the partition's
register mean from the pin, the repair round moves each copy to the middle
of the top's register window on the extracted wires with delay cells that
serve copies alone, the fix stage steps the tree's delay cells of the
top's own registers (runs spread-3 and release-3), and the trim stage
sizes down single tree buffers at either end of their window (run
release-6). The copies' window is
judged in flat timing (plan, Clock trees and spread).

Resets and test controls
------------------------

``rst_core_n`` and ``rst_link_n`` are active low, asserted asynchronously
and released through a reset synchronizer in their own clock domain. The
interface specification (Interface, section Resets and modes) gives what
each reset does. For your reset sequence:

- Hold each reset low for at least four cycles of each clock, with both
  clocks running, because the synchronizers and the cross-domain holds need
  their edges.
- You can release the two resets in either order. Each side of the trigger
  FIFO stays in reset while the other domain is in reset, so the pointers
  cannot disagree.
- While the link domain is in reset, the core side discards and counts
  candidates. Release ``rst_link_n`` no later than ``rst_core_n`` if no
  candidate may be dropped after power-up.
- ``cmd_ready`` and every ``hitK_ready`` rise together in the first cycle
  after the release has reached every partition. Send nothing before then.

Each reset port was timed with a bound of one period of its own clock and
no hold check.

.. list-table:: Test controls
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - What the block does
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - every chain shifts, every clock gate is open and the reset
       synchronizers are bypassed by their ports
   * - capture
     - 0
     - 1
     - every register takes its functional input, each clock gate follows
       its functional enable, and the reset synchronizers stay bypassed

Every clock gate is open while ``scan_en`` is high, and only then. Drive
``scan_en`` and ``test_mode`` from the tester or a test controller,
and change them only while the clocks are held, because the block times
them with no external delay.

Scan
----

The top has eight chains. Chain k runs from ``scan_in[k]`` through chain k of
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` and then the top's own
segment k to ``scan_out[k]``. The link-domain flops come last, behind a
lockup latch. Scan inputs are timed with 40% of the period of the mode
against ``clk_core``, and scan outputs with 40% against ``clk_link``.

The lengths below are printed by ``python3 tests/scan/chains.py lengths
build/dht_part/scan_chains.txt build/dht_top/scan_chains.txt`` from the chain
lists of runs ``route-6`` and ``top-route-8``. ``make scan-sim-part
scan-sim-top`` shifts every chain at each level and checks these lengths.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Ports
     - Top's own elements
     - Partition chain
     - Total length
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 692
     - 461
     - 2536
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 693
     - 461
     - 2537
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 692
     - 461
     - 2536
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 693
     - 462
     - 2541
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - 693
     - 461
     - 2537
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - 692
     - 461
     - 2536
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - 693
     - 461
     - 2537
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 694
     - 462
     - 2542

The total counts each of the four copies' chain k once. The flop order of
every chain is in ``LEVEL_scan_chains.txt``.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own corner, from the routed database with that corner's SPEF and
propagated clocks. The session reads the level's SDC without a sign-off
mode, which is the flow's functional timing. ``test_mode`` is then held at
0, so it has no arc in the model, and ``scan_en`` is left free with its
four-cycle setup. The SDC's driving cell on the clock ports is left out,
because the model would add it to every arc. The top's session reads the
partition's model of the same corner for each copy.

A model holds a setup and a hold arc on every input, a clock-to-output arc
on every output, the derates of 5% for on-chip variation and, on each clock
pin, the earliest and latest insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. It holds no path between two internal registers
and no crossing between ``clk_core`` and ``clk_link``.

Every input of both levels' models carries ``rise_capacitance_range`` and
``fall_capacitance_range`` beside its ``capacitance``. The range runs from
the smallest total of the net behind the pin (wire and load pins) to the
largest, which is the value ``write_timing_model`` gives. Many inputs have
a diode (``sg13g2_antennanp``) on their net, whose capacitance ranges from
0.22 to 1.89 fF, and a timer that reads only the lumped value uses the
largest in hold analysis too: a weak driver into a partition pin was then
read 20.7 ps late in hold (run model-3). Use a timer that reads the ranges,
as OpenSTA does.

Balance your tree to the mean arrival in the table above, not to the
model's insertion arcs. The top's ``min_clock_tree_path`` on ``clk_core``
(1.629 ns at slow, run ``release-6``) is the arrival at ``u_part0``'s clock pin and leaves out
the partition's own insertion. On ``clk_link`` and on the partition's
``clk_core``, the ``max_clock_tree_path`` even lies under the mean arrival,
by up to 0.16 ns (0.409 against 0.561 ns on ``clk_link`` at slow, run
``release-6``). The
model is written without the port's driving cell and the mean with it,
which explains part of the difference. The rest was not studied.

The hand-off SDC is what sign-off reads in each mode and corner, written by
``write_sdc`` after the level's constraints were read with
``SIGNOFF_MODE`` set, the tree built and the corner's SPEF annotated. Every
port budget names the register nearest the mean arrival as its reference
pin. The flow's SPEF can pick a different register from sign-off's own
extraction, a few picoseconds from the mean. The budgets are the
specification's, set in the level's SDC and held by its sign-off
configuration.

.. list-table:: Port budgets of the top, as the models were timed against them
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``hitK_valid``, ``hitK_data``, ``hitK_ready``
     - ``clk_core``
     - 3.3
     - 3.3
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk_core``
     - 3.7
     - 3.7
   * - ``ro_ready``, ``ro_valid``, ``ro_data``
     - ``clk_core``
     - 3.7
     - 3.7
   * - ``trg_ready``, ``trg_valid``, ``trg_data``
     - ``clk_link``
     - 2.5
     - 2.5
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in, ``clk_link`` out
     - 40% of the period
     - 40% of the period
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0
     -

Every minimum delay is 0. Inputs are driven by an ``sg13g2_buf_4`` and
outputs load 20 fF. The partition's budgets are in its own SDC: 3.8 ns on
the hit pins, 60% of the period on the north edge, 20% on ``rd_ready`` and
40% on ``rst_core_n`` and the scan pins, with a load of 25 fF.

The read-back step of ``make views`` links each level's abstract and model as
the only instance of a wrapper, creates the clocks at the wrapper's ports,
and applies the ports' delays, loads and drivers from the ``func`` SDC of
the same corner. The delays are counted from a virtual clock at the mean
register arrival, as your balanced tree would clock your registers. It
fails if the LEF or the Liberty file cannot be read, if the abstract's pins
differ from the netlist's ports, if a pin has no antenna area or no Liberty
pin, or if no path is constrained. Its worst slacks for the release build
are in the read-back table under Views above. Sign-off also times the
top's internal paths, so its slack is smaller.

Difference from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest difference between a boundary path's slack through the
partition's models and its slack in flat timing is measured by
``make boundary-timing``, one sta session per mode and corner. A positive
figure means that the model reads the path better than flat timing does.

.. list-table:: Largest boundary slack difference, models against flat timing (run ``release-6``, ``func``)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - slow
     - 6.3 (input, ``cfg_addr[2]``), 3.9 (output, ``clu_data[23]``)
     - 4.3 (input, ``scan_in[6]``), 7.4 (output, ``clu_data[30]``)
   * - typ
     - not measured
     - not measured
   * - fast
     - 2.6 (input, ``scan_in[0]``), 3.4 (output, ``clu_data[10]``)
     - 4.7 (input, ``scan_in[2]``), 4.7 (output, ``scan_out[2]``)

Every boundary path of the release build reads within 10 ps of flat
timing through the models, in both modes (shift mode within 7.2 ps).
The views are written with the top's own clock buffer driving
``clk_core``, each output's wire from its driver to the pin in its arcs, a
shift-mode arc through the reset bypass on ``rst_core_n``, and a
capacitance range on each input (see Timing models). Without the ranges,
release 1.1 read 25.7 ps (run release-3). Keep at least 9 ps of
margin on boundary hold at the slow corner when you time with the models.

Latency-buffer memory map
-------------------------

Each partition keeps every crossing's hits in two 512 x 64 banks
(``u_lb0`` and ``u_lb1``). The layout of a word, and how a read tells
whether the word still belongs to the accepted crossing, are given in the
interface specification (Interface, section Latency-buffer memory map).

Not done in the block
---------------------

The following must be done or checked at the chip:

- Metal fill and density. Neither level has fill, and the block's DRC does
  not check density.
- Antennas beyond the block's pins. Your check must use the abstract's
  antenna values, which give each pin its gate area, diffusion area and the
  block's own metal per layer. The kit's antenna deck with only diodes over
  0.16 um2 counted (``make antenna-strict``) is run on the block's GDS;
  its figures for the release build are in the README.
- The TopMetal1 straps overhang the die by 0.63 um (``VDD`` at the north
  edge, ``VSS`` at the south edge). Keep that room free, or check the
  abutment in your DRC.
- Static IR drop at your own TopMetal2 grid, if it is sparser than the one
  assumed above, and the drop in your TopMetal2 and bumps.
- The spread of the block's ``clk_core`` registers, given per corner
  under Clocks. Your hold margin on paths into and out of the block should
  allow for it.
- Typical parasitics. The flow's typical SPEF of both levels, and so the
  typical models, lie about 10% under the rules' nominal values, while the
  slow and fast ones are 1.11 and 0.89 times nominal as intended. The
  ``*_typ.spef`` views are therefore not nominal. ``flow/views_spef.tcl``
  extracts a nominal one from the routed database.
- The README's other open items, the run time of the top's sign-off DRC
  and the mutants that no testbench at the ports can catch, concern the
  block's own sign-off and need nothing at the chip.
