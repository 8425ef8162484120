window-1: the partition copies' clock window, read on release-2
================================================================

Release 1.0 (run release-2) missed one target: ``make check-targets``
placed the registers of ``u_part0``, ``u_part1`` and ``u_part2`` after the
top's latest register. This run traces why, on release-2's own databases
(build of commit 11ea35f), with scratch scripts that were run and are not
kept. It changes no layout.

Where the copies' clock goes between the stages
-----------------------------------------------

The late arrival at each copy's clock pin, slow corner, on each stage's
own parasitics (global route: the estimate at the slow extraction's scale
of 1.11, as the balancing reads it; later stages: their extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Copy
     - Global route (ns)
     - Detailed route (ns)
     - Fix stage and final (ns)
   * - ``u_part0``
     - 1.782
     - 1.936
     - 1.943
   * - ``u_part1``
     - 1.823
     - 1.938
     - 1.945
   * - ``u_part2``
     - 1.781
     - 1.868
     - 1.869
   * - ``u_part3``
     - 1.793
     - 1.765
     - 1.765

The difference comes in on the partition trunk, a chain of
``sg13g2_buf_16`` from ``clk_partition_root``. On ``u_part0``'s branch
each trunk wire read 0.02 ns on the global route and 0.06 ns extracted
(``clk_partition_root`` out 0.404 ns to ``clk_trunk_2`` in 0.423 ns,
against 0.397 to 0.455 ns), and each trunk buffer 0.05 ns slower behind
it. The extracted wires of these long nets carry more resistance and
capacitance than the estimate at any single scale. The copies moved after
the global route, not in the fix stage, so a step that places them must
read extracted wires.

What the target check counted
-----------------------------

The check counted a copy at its pin's midway arrival plus the partition's
own register mean from its pin (2.047 ns), measured in the partition's
own run. That run drives the clock pin from the SDC's ``sg13g2_buf_4``,
whose delay into the partition's clock net is in the 2.047 ns; at the top
the pin's arrival already holds the delay of the top's own
``sg13g2_buf_8`` tap into the same net. Flat timing with both netlists and
their final SPEF (func mode, slow corner alone, midway between early and
late, memory clock pins left out):

.. code-block:: text

   FLATCLK top n=5485 min=3.507 mean=3.641 max=3.750
   FLATCLK u_part0 mean=3.703   tap X mid 1.815
   FLATCLK u_part1 mean=3.703   tap X mid 1.824
   FLATCLK u_part2 mean=3.632   tap X mid 1.745
   FLATCLK u_part3 mean=3.531   tap X mid 1.652

.. list-table::
   :header-rows: 1

   * - Copy
     - Check, pin + 2.047 ns (ns)
     - Flat timing (ns)
     - Top window (ns)
   * - ``u_part0``
     - 3.879
     - 3.703
     - 3.507 to 3.750
   * - ``u_part1``
     - 3.883
     - 3.703
     - 3.507 to 3.750
   * - ``u_part2``
     - 3.810
     - 3.633
     - 3.507 to 3.750
   * - ``u_part3``
     - passed
     - 3.531
     - 3.507 to 3.750

In flat timing every copy of release 1.0 lies inside the top's window.
The partition's registers arrive 1.879 to 1.888 ns after the tap's
output. The same partition's register mean from the pin is 2.047 ns with
the SDC's driving cell, 1.8185 ns at an ideal transition (the views
session's constraints), and the view's clock tree path is 1.990 ns late.

The target check now reads both windows from flat timing, which writes
them to ``build/flat/clock_window.txt``. Run on release-2's databases with
the new scripts:

.. code-block:: text

   [flat] clk_core top: 5485 registers from 3.507 to 3.750 ns, mean 3.641 ns
   [flat] clk_core u_part0: 3690 registers from 3.582 to 3.863 ns, mean 3.703 ns
   [check] pass u_part0 registers from 3.582 to 3.863 ns, mean 3.703 ns (flat), top registers from 3.507 to 3.750 ns
   [check] pass u_part1 registers from 3.583 to 3.864 ns, mean 3.703 ns (flat), top registers from 3.507 to 3.750 ns
   [check] pass u_part2 registers from 3.512 to 3.793 ns, mean 3.632 ns (flat), top registers from 3.507 to 3.750 ns
   [check] pass u_part3 registers from 3.411 to 3.692 ns, mean 3.531 ns (flat), top registers from 3.507 to 3.750 ns
   [check] target checks passed

and ``make test-check-targets`` shows it failing on a window file with
``u_part2``'s mean 0.05 ns after the top's latest register:

.. code-block:: text

   [check] FAIL u_part2 registers from 3.512 to 3.793 ns, mean 3.800 ns (flat), top registers from 3.507 to 3.750 ns
   [check] pass found: FAIL u_part2 registers from

The layout steps
----------------

The flow changes of commit b3f3753, tried on release-2's databases before
the release-3 build:

- The partition's slow views session writes its register mean from the
  pin at an ideal transition (``dht_part_clock.txt``). The tree stage
  counts a copy at that mean under the late derate, the global-route
  balancing at the mean, each copy held to 0.03 ns of the window's middle.
- The repair round moves each copy to within 0.03 ns of the middle of the
  top's register window on the extracted wires, with delay cells that
  serve copies alone: resized on a timed trial, taken out or put in ahead
  of the copy's tap at the cell's own delay. On release-2's routed top
  (``route.odb`` and its SPEF) it took 4 edits:

  .. code-block:: text

     [flow] try copies: u_part0 registers at 3.890 ns, top registers 3.511 to 3.795 ns, middle 3.653 ns
     [flow] try copies: clk_pad_grt_5 sg13g2_buf_2 taken out
     [flow] try copies: clk_pad_105 sg13g2_buf_2 taken out
     [flow] try copies: clk_pad_grt_6 sg13g2_buf_2 taken out
     [flow] try copies: clk_pad_copy_1 sg13g2_buf_2 ahead of clk_tap_u_part3
     AFTER 3.504 3.789 u_part0 3.596 u_part1 3.622 u_part2 3.661 u_part3 3.653

  These figures use the partition's mean with its SDC's driving cell
  (2.047 ns), as the trial was run before the measure above was traced.
- The fix stage balances the top's own registers only.

The global-route balancing on release-2's tree stage database, with the
new scripts and a readout of 2.047 ns, left the copies at 3.717 to 3.765
ns against a window of 3.610 to 3.811 ns. The delay steps (0.109 to 0.238
ns) are wider than the copies' band of 0.06 ns, so the step cannot always
settle a copy inside it; the repair round's greedy steps keep only edits
that lower the distance, so they do not oscillate.
