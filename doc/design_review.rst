Design review
=============

The plan was reviewed before design work began, by reading it against the
requirements and working concrete cases through it. The table keeps each
fault that was shown with a failing case, what was done about it, and the
testbench run or flow run that covers it. Bench runs are named as the
sign-off command names them (``test=lbmap`` is the run with the plusarg
``+test=lbmap``). A second reading of the plan gave cases S1 to S3, and
the first layout runs of the top gave cases T1 and T2, which changed the
plan's floorplan and one register placement. Cases U1 to U3 are faults of
release 1.2, repaired in the RTL by commit 3a33cbc and laid out in run
release-5, release 1.3.

Every bench run named below passes on commit d4d19c2, where all twelve runs
of the top-level testbench pass, and the floorplan check passes on run
place-2. The reset runs over the phase of ``clk_link`` were added later and
pass on commit e934a7d. The limits of this coverage are listed after the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 32-bit hit words with a valid bit each need 66 bits, but a
       latency-buffer word has 64, so valid bits and the header's hit counts
       could not be stored.
     - high
     - A slot is stored as 28 bits (valid, pad, toa, tot), since the
       crossing's low bits are the address. A word holds two slots and
       crossing bits 11 to 9. The memory map is in the interface
       specification.
     - ``test=lbmap`` (0 to 4 hits in a crossing, read back on accept)
   * - R2
     - A hit 15 crossings late that reaches the pins in the last cycle of
       crossing C + 15 spends the hit pipeline's cycles in flight and
       reaches the window after C has closed, so it is dropped although the
       requirement keeps it.
     - high
     - Lateness is judged at the pins, and the close is delayed by the hit
       pipeline depth P = 4.
     - ``test=lateness`` (D - 1 late in the last cycle stored, D late in
       the first cycle dropped and counted, at the design's depth)
   * - R3
     - A crossing-counter reset at crossing 1000 retags the oldest entry as
       0 while another entry still holds tag 0, so a late hit writes two
       entries, and buffer addresses restart so that old accepts are
       misjudged.
     - high
     - The reset is a resynchronization at the next crossing start. It
       empties the window without a write, clears the last-written crossing
       and the written count, and drops hits for the next D crossings. An
       accept is served only for a crossing written since.
     - ``test=resync``
   * - R4
     - Accepts one cycle apart make the second bank read overwrite the
       first record before it has left, and eight accepts leave about 150
       words with nowhere to wait.
     - high
     - The top sends an accept only while fewer than two are outstanding,
       each lane FIFO holds two records, and an idle queue is bypassed.
     - ``test=accepts`` (eight back-to-back accepts, ``ro_ready`` held low
       and released)
   * - R5
     - Two crossings in a row with four candidates each need four writes in
       three core cycles, and a two-word write makes a Gray pointer skip a
       code.
     - high
     - One FIFO entry per crossing, written in one cycle, pointers stepping
       once per entry. A full FIFO drops and counts the whole crossing.
     - ``test=trigfull`` (four candidates in every crossing for over 100
       crossings, then ``trg_ready`` held low until the FIFO fills)
   * - R6
     - An accept read between a crossing's close and its buffer write finds
       crossing C - 512's hits still valid at the same address.
     - high
     - The accept is judged against the last-written crossing, which moves
       with the bank write, never against the crossing number.
     - ``test=accepts`` (an accept at every cycle from close(C) - 9 to
       close(C) + 3)
   * - R7
     - 52% utilization was computed after the tree and repair, but the
       floorplan check runs after placement, where the same core reads
       about 48%.
     - low
     - 52% is the routed figure. The floorplan check is held to the placed
       figure derived in the implementation plan (45 to 50%).
     - ``make check-floorplan`` in CI, and the routed utilization in the
       README's table
   * - S1
     - A resynchronization clears accepts already sent to the partitions,
       so no record returns, the frame builder waits for ever, and the
       reserved FIFO room is never released.
     - high
     - Only accepts not yet sent are dropped and counted. Each accept sent
       is answered with one record, empty and flagged unless its crossing
       was written since the resynchronization.
     - ``test=resync``
   * - S2
     - With the run enable off, hits still read the walk table and closing
       crossings still read the time-of-flight table, so a table write
       either is lost or corrupts a read.
     - high
     - Run-off discards hits at the pins and suppresses clusters in flight.
       A table write is accepted only after eight quiet cycles and has
       priority over reads.
     - ``test=runoff``
   * - S3
     - A core reset that falls just before a ``clk_link`` edge can clear
       ``trg_*`` off a link edge, or clear the write pointer first, so that
       an empty FIFO looks full of stale entries.
     - high
     - The core reset is synchronized into ``clk_link``, the link side stops
       on a link edge, and the core write pointer clears only after that.
     - ``test=core_reset`` and ``test=link_reset``, and both again at six or
       seven phases of ``clk_link`` with the release moved across its
       capture edge (see below)

   * - T1
     - One set of vertex-limit registers at the centre drove the
       comparators of all four lanes, up to 2.7 mm away with no register
       between, and the path missed setup by 3.03 ns at global route
       (run ``top-cts-1``).
     - high
     - Each lane copies the vertex times and the threshold into registers
       of its own and folds them into limit registers of its own. Only the
       static configuration registers cross the band, and a register write
       takes effect two cycles later, within the four that the
       specification allows. Without the copies, synthesis shared one set
       of adders at the centre (run ``top-route-4``, -1.57 ns).
     - ``test=lateness`` and ``test=config`` (vertex test and register
       writes). The top has not been laid out on the copies yet.
   * - T2
     - Lanes 1 and 2 stood about 700 um from their partitions' pin gaps,
       so every partition wire of those lanes ran along the band through
       the centre, where the top's global route overflowed by 2,426 (run
       ``top-cts-1``). Only Metal3 and Metal5 run east to west over the
       234 um band.
     - high
     - Lanes 1 and 2 stand beside their pin gaps, and the outline was
       derived again: partitions 1760.16 um wide at 52%, an 1800 um step
       and a 283.5 um band at an aspect ratio of six.
     - top global route with no overflow (run ``top-route-1``)
   * - U1
     - A table write whose data word came 1 to 4 cycles before the fall of
       ``rst_core_n`` was lost: the decoder's word and packet state and the
       table-write registers of the configuration, the lane and the
       partition were cleared by the reset before the macro write, so the
       old entry stayed in the table.
     - high
     - The table-write path has no asynchronous reset. ``cmd_ready`` falls
       with the reset, so the path empties itself within four edges.
     - ``test=core_reset`` (24 resets after table writes whose data words
       lie 1 to 6 cycles before them, in every partition and both tables;
       release 1.2's RTL fails it with 32 errors)
   * - U2
     - The fall of ``rst_core_n`` cleared registers that drive the memories'
       enable, write enable and address at any time in the cycle, so a reset
       near a clock edge could leave a table entry partly written or write
       another entry.
     - high
     - The partition clears its registers only once two edges have sampled
       the pin low (``reset_held``); ``hit_ready`` still falls with the pin.
     - ``make check-macro-reset`` (synthesized netlist, in CI) and
       ``make check-macro-reset-final`` (routed partition): with the
       sampled reset high, no path runs from ``rst_core_n`` to the reset
       pin of a register that drives a memory input (32 such registers in
       release 1.2's netlist); ``test=core_reset``; the partition's own
       bench checks the second reset
   * - U3
     - Every clock gate took its scan enable from ``test_mode``, so all
       gates were open in scan capture and the logic behind their enables
       could not be tested.
     - medium
     - Each gate takes ``scan_en``, so capture uses the functional enables.
     - the capture step of ``make scan-sim-part`` and ``make
       scan-sim-top`` (release 1.2's netlists change 1,259 of 2,496 window
       slot registers and 192 of 192 ``VTX`` registers); ``make
       test-scan-sim`` holds every gate open

Reset across link phases
------------------------

The core and link resets are run again at several phases of ``clk_link``
against ``clk_core``, as the extra bench of ``signoff/dht_top.toml``. The
testbench takes three plusargs for them:

- ``+link_phase_ps=N`` places the first ``clk_link`` edge N ps after the
  first ``clk_core`` edge. The clocks stay frequency-locked at four link
  cycles to three core cycles.
- ``+release_skew_ps=S`` moves the release of the case's reset from the
  testbench's drive instant to S ps from the next edge of the reset's own
  clock. At -10 ps the release is seen at that edge, and at +10 ps one
  cycle later, which is how a reset-tree delay that reaches the capture
  edge shows.
- ``+trg_ready_held`` keeps ``trg_ready`` high. The ``core_reset`` case
  holds ``trg_ready`` low from 45 cycles before the reset, so without it
  the link is stalled when the reset falls and never reads the FIFO while
  the write side is reset.

The reset is asserted 1039.6 ps after a ``clk_core`` edge in every run. The
table gives the distance from the asserting edge to the nearest ``clk_link``
edge (positive when the reset falls after that edge) and the release skew.
Every run passes on commit e934a7d.

.. list-table::
   :header-rows: 1

   * - Case
     - Phase (ps)
     - ``trg_ready``
     - Assertion from ``clk_link`` (ps)
     - Release skew (ps)
     - Result
   * - ``core_reset``
     - 10
     - held high
     - +1029.6
     - -10
     - pass
   * - ``core_reset``
     - 1030
     - held high
     - +9.6
     - +10
     - pass
   * - ``core_reset``
     - 1050
     - held high
     - -10.4
     - -10
     - pass
   * - ``core_reset``
     - 3119
     - held high
     - -2079.4
     - +10
     - pass
   * - ``core_reset``
     - 4138
     - held high
     - -3098.4
     - -10, 10.3 ps after a ``clk_link`` edge
     - pass
   * - ``core_reset``
     - 4178
     - held high
     - +3099.1
     - +10, 9.7 ps before a ``clk_link`` edge
     - pass
   * - ``core_reset``
     - 6228
     - held high
     - +1049.1
     - +10
     - pass
   * - ``core_reset``
     - 1030
     - as in the case
     - +9.6
     - -10
     - pass
   * - ``core_reset``
     - 1050
     - as in the case
     - -10.4
     - +10
     - pass
   * - ``link_reset``
     - 10
     - as in the case
     - +1029.6
     - +10
     - pass
   * - ``link_reset``
     - 1030
     - as in the case
     - +9.6
     - -10
     - pass
   * - ``link_reset``
     - 1050
     - as in the case
     - -10.4
     - +10
     - pass
   * - ``link_reset``
     - 3119
     - as in the case
     - -2079.4
     - -10
     - pass
   * - ``link_reset``
     - 4678
     - as in the case
     - +2599.1
     - +10
     - pass
   * - ``link_reset``
     - 6228
     - as in the case
     - +1049.1
     - -10
     - pass

The ``link_reset`` case releases ``rst_link_n`` 13 cycles after its fall,
so that one entry is judged four cycles after the release, the last cycle in
which Interface, Link reset has it dropped, and the next one seven cycles
after, where it must be sent. The model expects that entry dropped. On a
copy of the RTL whose link side joins in the cycle after it arms
(``rtl/dht_trigger_link.sv`` line 89 with ``||`` for ``&&``), the FIFO is
writable from four cycles after the release whenever the release lands
10 ps before a ``clk_link`` edge, against five or six cycles in the design,
and the runs ``test=link_reset`` (the case's own phase), 1030 ps and
6228 ps fail on that entry (``got 09fc8b16, expected 0a00301b``). The copy
is not kept in the project.

The runs were also made once on a copy of the RTL with the fault of S3
built in. There the core reset clears the write pointer at the next
``clk_core`` edge, and the link side reads the pointer without its
synchronizer. The design's own twelve runs pass on that copy, the original
``test=core_reset`` included. Six of the seven runs with ``trg_ready`` held
high fail, each on a stale candidate read from the FIFO after the reset
(``got 0e681920, expected 0100191b``). The run at 1050 ps passes, because
a ``clk_link`` edge 10.4 ps after the reset lets the link side see the
reset on its second edge, before the damaged pointer clears at the next
``clk_core`` edge. The two runs that keep the case's stall pass as well.
The copy is not kept in the project.

Limits of the coverage
----------------------

- R2 is tested only at the design's window depth of 16. The review asked for
  depth 12 as well, but the partition is always built at its default and the
  testbench does not override parameters, so depth 12 is not run.
- The S3 runs are RTL simulations without delays. A reset-tree delay is
  modelled only as a later release at the ports, which moves the release
  of a whole domain by one cycle. Different delays to different flops of
  one domain are not simulated, and the phase runs are not repeated on the
  netlists.
- The phase runs are an extra bench of the sign-off configuration, so the
  coverage and mutant checks run them but a release run does not count
  them.
- The crossing number's free-running wrap at 4096 is reached only in the
  ``boundaries`` run (12,594 cycles), with one accept for crossing 4095
  after the wrap.
