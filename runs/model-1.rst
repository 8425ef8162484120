model-1: the partition's timing views at the boundary
=====================================================

The top signs off with each partition timed by its Liberty view, so every
path that crosses a partition pin rests on that view. This run compares
those paths with flat timing and rewrites the views where they were
optimistic. It uses the layouts of runs route-6 and top-route-8 (the top
netlist ``build/dht_top/final.v`` with its SPEF, the partition netlist
with its SPEF), so only the views change.

Comparison
----------

``make boundary-timing`` runs ``flow/boundary_timing.tcl`` in sta, one
session for each view, mode (func, shift) and corner (slow, fast). The
model view links the top with ``dht_part_CORNER.lib``. The flat view links
it with the four partition netlists, each annotated with the partition's
SPEF, as ``make flat-timing`` does. For every partition pin the session
writes the worst setup and hold slack. An input is judged at the view's
check on the pin in the model and at the registers behind it when flat.
An output is judged at its loads outside the copy. The worst setup and
hold pin of each session is checked against a path search through it.
``flow/boundary_timing.py`` then matches the pins and reports the largest
optimism (model slack minus flat slack) for each direction and check. It
fails above 10 ps, on a pin timed in one view only, and on a missing
table. ``make test-boundary-timing`` shows it failing on a fast view with
one clock-to-output arc 100 ps faster and the checks of ``cfg_valid``
removed, and on a missing view.

Both views read the port delays of ``constraints/dht_top.sdc`` from the
clock edge. With the tree built, the SDC counts them from the register
nearest the mean clock arrival, and that mean takes in the partition's
own registers only in the flat view. At func/fast the two references
were 50 ps apart, which showed up as 106 ps of hold optimism on every hit
pin before anything else was wrong.

Cause
-----

``write_timing_model`` leaves out four things that the flat timing sees.

- It sets the SDC's derates aside while it measures, and the top does not
  derate check arcs. The setup and hold values of every input therefore
  carried no OCV on the partition's clock tree and input paths (about 5%
  of 2 ns of insertion at the slow corner).
- Its setup and hold values are scalars taken at the input transition of
  the SDC's driving cell. The top drives the north-edge pins through up
  to 2.7 mm of wire, with 0.2 to 0.4 ns of transition, and
  ``rst_core_n`` with 0.86 ns at func/fast.
- Its clock-to-output arcs are taken from the late analysis only, and the
  top uses the same arc for hold. The early and late arrivals differ by
  20 to 40 ps at the fast corner.
- It measures from an ideal clock transition at ``clk_core``.

The view is also written in the flow's mode, with ``test_mode`` held at 0,
so the reset bypass of shift mode is not in it.

Fix
---

``flow/dht_part/abstract.tcl`` still calls ``write_timing_model`` for the
pins, their capacitance and the clock tree arcs, and then measures the
arcs again in the same session:

- Every input gets setup and hold tables over the clock transition (5 to
  200 ps) and the data transition (5 ps to 1 ns) at its pin, measured with
  the SDC's derates as period minus setup slack and minus hold slack.
- Every output gets a late and an early clock-to-output arc, measured
  without derates, because the top derates them itself. Each is the
  tool's table over load, moved by the arrival at zero load for its
  analysis and clock transition. OpenSTA keeps two arcs between the same
  pins only when their conditions differ, so the two carry
  ``sdf_cond : "max"`` and ``"min"``.
- The SDC that the views are written with leaves out the driving cells,
  loads, port delays and the ``scan_en`` multicycle.

Measured without derates at zero transitions, the margins equal the
tool's own within 0.0 ps, which checks the measurement:

.. code-block:: text

   [flow] wrote build/dht_part//dht_part_slow_model.lib from final
   [flow] measured the input margins at 4 clock and 5 data transitions
   [flow] measured margins equal the model's within 0.0 ps without derates
   [flow] rewrote the arcs of 242 pins into build/dht_part//dht_part_slow.lib

``make views-part`` reran only the three view stages (``[views_slow]``,
``[views_typ]``, ``[views_fast]``). Every layout stage read up to date.

Result
------

Largest optimism in ps, before (route-6 views) and after (views of commit
61a1c8f), from ``build/boundary/check/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, slow
     - +626.6 / +29.3
     - +176.0 / +0.9
     - +451.0 / +10.8
     - +76.7 / +74.8
   * - func, fast
     - +212.5 / +15.7
     - +64.7 / +0.8
     - +151.4 / +6.8
     - +52.9 / +27.7
   * - shift, slow
     - +2409.6 / +1808.2
     - +176.0 / +0.8
     - +451.0 / +10.8
     - +76.5 / +74.6
   * - shift, fast
     - +951.8 / +754.5
     - +64.3 / +0.8
     - +151.4 / +6.8
     - +52.9 / +27.7

.. code-block:: text

   func   slow  input  setup    +29.3    5.2817    5.2524  u_part0/cfg_addr[9]
   func   slow  output hold     +74.8    0.9917    0.9169  u_part0/clu_data[29]
   shift  slow  input  setup  +1808.2   35.8158   34.0076  u_part2/rst_core_n
   [boundary] boundary timing FAILED with 10 errors, limit 10 ps

Input hold now meets the 10 ps goal everywhere. The check still fails,
and the rest is open:

- Input setup is 12 to 29 ps optimistic on most north-edge pins (429 of
  460 at func/slow), and output hold 10 to 75 ps (456 of 480). Both come
  from the top seeing each partition pin as a lumped capacitance. The
  ``clk_core`` pin holds 0.108 pF at the fast corner, which in the flat
  view sits behind the resistance of the partition's clock wire. The
  top's clock tap buffer then reads about 11 ps slower than flat, so the
  view's clock comes late. The output pins carry the same fault on their internal
  wire. Lowering the ``clk_core`` pin capacitance to 0.020 pF moved the
  inputs 34 ps the other way, so a fixed figure only shifts the error. A
  view that stands in the top's delay calculation for the partition's
  internal wire (an effective capacitance against the top's tap cell, or
  a clock arc from the tap's input) has not been written.
- In shift mode ``test_mode`` is 1 and the reset bypass times
  ``rst_core_n`` to every register. The view has no such arc, so it reads
  1.8 ns too optimistic there, on a path with 34 ns of flat slack. Arcs
  under ``when : "test_mode"`` would carry it. Without ``rst_core_n``,
  shift mode reads the same as func (29.3 ps at slow, 15.7 ps at fast).

Not run: the top's sign-off and ``make flat-timing`` on the new views, and
the typical corner. Both views use the flow's SPEF, not the sign-off
command's own extraction. Register-to-register paths across the edge
moved by up to 50 ps at func/slow (``rst_core_n`` of ``u_part3``, now
0.562 ns against 0.612 ns flat) and up to 14 ps of hold at func/fast
(``clu_data[39]`` of ``u_part1``, 0.052 ns). The hit pins move by 40 to 70 ps
at func/fast, so the top's hold on its hit streams must be read again.

Integration notes
-----------------

The partition's Liberty views (``dht_part_slow.lib``, ``_typ``,
``_fast``) hold the routed partition's clock tree arcs, setup and hold
tables over the clock and data transitions at each input with 5% OCV
included, and an early and a late clock-to-output arc for each output,
which your STA derates as it does its own cells. Each view is written in
functional mode. Against flat timing of run top-route-8 on the same
wires, the largest optimism of a boundary path is 74.8 ps at the slow
corner and 27.7 ps at the fast corner (output hold, ``clu_data[29]``), and
29.3 ps and 15.7 ps for input setup. In shift mode the reset bypass from
``rst_core_n`` is missing, which reads 1.8 ns optimistic at the slow
corner. Time the partition flat where these margins matter to you.
