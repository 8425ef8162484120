model-2: the partition's clock pin and shift-mode reset in its views
=====================================================================

This run writes the partition's Liberty views again on the release
layouts and compares them with flat timing across the boundary. The
partition is the release build's (``final.odb`` with its three SPEF
files). The release top had not finished when this record was written, so
the comparison uses its routed database before the ECO (``route.odb``,
with a netlist written from it and the route stage's ``route_slow.spef``
and ``route_fast.spef``). Only the view writer and the boundary check
changed.

Cause
-----

Run model-1 left two faults in the views.

- The top times each partition pin as one lumped capacitance. The
  ``clk_core`` pin carried the whole clock net behind it (0.127 pF at the
  slow corner, 0.114 pF at the fast corner), which in flat timing sits
  behind the net's resistance (505 ohm in all at the slow corner, with the
  root buffer 432 um below the pin). The top's ``sg13g2_buf_8`` over each
  partition pin therefore read slower through the view than flat, and
  every clock arc of the view started late. Input setup and output hold
  read too well, input hold and output setup too badly, by about the same
  amount.
- In shift mode ``test_mode`` is 1 and the top's reset bypass times
  ``rst_core_n`` from its port with ``set_max_delay -ignore_clock_latency``.
  That bound leaves out the partition's clock insertion, which the
  functional setup margin of ``rst_core_n`` counts. The view read the path
  better by the insertion (1.7 ns at the slow corner).

Fix
---

``flow/dht_part/abstract.tcl`` measures every clock arc with the top's
``sg13g2_buf_8`` (``clk_tap_u_part0`` to ``3`` in the release top) as the
driving cell of ``clk_core``, over its input
transition from 20 to 330 ps. OpenSTA adds only the part of a driving
cell's delay that exceeds its delay at no load, and adds it on the wires
from the pin, so the writer reads that part at the clock net's two loads
against an ideal pin. It then gives ``clk_core`` the load at which the
buffer's table delay matches, and counts every check and clock-to-output
arc from the buffer's table delay at that load. The tables are indexed by
the transition the buffer gives the pin there, which is what the top
computes:

.. code-block:: text

   [flow] clk_core pin load 0.1090 pF against 0.1271 pF lumped, tap delay 66.4 ps over no load, 1.0 ps left
   [flow] clk_core pin load 0.0917 pF against 0.1122 pF lumped, tap delay 36.3 ps over no load, 1.4 ps left
   [flow] clk_core pin load 0.0877 pF against 0.1144 pF lumped, tap delay 23.1 ps over no load, 1.4 ps left

``rst_core_n`` gets a setup and a hold arc under ``when : "test_mode"``.
The setup margin is measured with ``test_mode`` at 1 and
``set_max_delay -ignore_clock_latency`` from the pin. The hold arc repeats
the functional one, because OpenSTA disables every unconditioned arc
between two pins while a conditioned one between them is true:

.. code-block:: text

   [flow] measured the shift-mode margin of rst_core_n: 3.691 ns against 1.994 ns functional
   [flow] measured the shift-mode margin of rst_core_n: 1.368 ns against 0.645 ns functional

``write_timing_model``'s tables over load hold an output driver's delay
but not the wire between the driver and the pin, through which the top's
load is charged, so the outputs read 3 ps early on the median and up to
10.2 ps (``u_part2/scan_out[7]``, setup at slow). The writer now reads
that resistance from the partition's SPEF and adds it, times the load
beyond the pin's own capacitance, to every clock-to-output arc:

.. code-block:: text

   [flow] read the driver-to-pin resistance of 125 outputs, up to 200 ohm

A table measured with ``set_load`` on each output was tried first and
dropped, because OpenSTA then times the driver at the external load alone
and leaves out the partition's own wire on that net.

The check
---------

Two faults of ``flow/boundary_timing.tcl`` made its flat view read
boundary paths too well. Both were first seen on a scratch wrapper that
holds one routed partition copy with a ``sg13g2_buf_8`` clock buffer and a
flop on each pin (not committed), and are shown here on the release top.

- Folded to ground, the coupling capacitors at a partition pin's node are
  lost where the copy's SPEF meets the top's. ``clu_data[2]`` holds
  10.9 fF of coupling at its pin node out of 16.6 fF (slow SPEF), the most
  of any pin, and it was the worst pin of run top-route-9. Its driver
  ``u_part0/output140`` (``sg13g2_buf_1``) at func/slow, without and with
  ``-keep_capacitive_coupling``:

  .. code-block:: text

     Pi model C2=0.0027 Rpi=0.2174 C1=0.0397, Ceff=0.0411
     Delay = 0.3759
     Pi model C2=0.0030 Rpi=0.1919 C1=0.0503, Ceff=0.0518
     Delay = 0.4223

  The check now reads every SPEF with ``-keep_capacitive_coupling``.
- A pin's slack is read from the required times at its vertex. With clock
  reconvergence pessimism removal on, those carry the removal of any path
  that shares an endpoint, and inside a copy that removal comes from the
  copy's own tree. At func/fast, flat, 4 of 230 input checks of
  ``u_part0`` differ from a path search through the pin:

  .. code-block:: text

     u_part0/xing_resync      max pin slack 6.8178, path search 6.6603, +157.5 ps
     u_part0/xing_resync      min pin slack 0.4612, path search 0.3593, +101.8 ps

  The check now times without the removal. A boundary path's own removal
  lies on the top's trunk, ahead of the split between the partition taps
  and the register taps, so it is the same in both views.

``make test-boundary-timing`` expected the 100 ps faster ``rd_data[0]`` arc
on ``u_part0``, but the check reports the copy that reads it worst, here
``u_part1`` (105.5 ps). It now looks for the arc on any copy. Run with
``TOP=build/dht_top_route`` (links to the route-stage netlist and SPEF),
it finds both faults and the missing view.

Result
------

Largest optimism in ps (model slack minus flat slack) from
``build/boundary/*/summary.txt``, on the route-stage top. Before is the
views of the model-1 writer (those of the release build), after is the
views of the new writer (in the flow from commit 1fca103). Both are read by the corrected check (commit
7935442).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, slow
     - +30.1 / +7.9
     - +1.1 / +4.6
     - +11.2 / +5.1
     - +22.8 / +8.1
   * - func, fast
     - +16.0 / +3.4
     - +0.8 / +5.2
     - +5.9 / +4.0
     - +13.3 / +4.2
   * - shift, slow
     - +1714.3 / +8.0
     - +1.1 / +4.6
     - +11.2 / +5.1
     - +22.8 / +8.1
   * - shift, fast
     - +732.0 / +3.4
     - +0.8 / +4.9
     - +5.9 / +4.0
     - +13.3 / +4.2

.. code-block:: text

   func   slow  input  setup     +7.9    5.2874    5.2795  u_part0/cfg_addr[9]
   func   slow  output hold      +8.1    0.7180    0.7099  u_part1/clu_data[56]
   func   fast  input  hold      +5.2    0.6269    0.6217  u_part1/rst_core_n
   [boundary] boundary timing passed, no path more than 10 ps optimistic in the model

The old check on the old views reproduces run top-route-9 on this
database (output hold 84.5 ps at slow and 30.8 ps at fast on
``u_part0/clu_data[2]``, input setup 30.1 ps, ``rst_core_n`` 1714.3 ps in
shift mode). Read by the corrected check, the same views reach 22.8 ps at
most (``u_part2/clu_data[30]``), so most of the 84.5 ps was the lost
coupling capacitance. The old check on the new views still reads 66.6 ps
on ``clu_data[2]``.

Pessimism added, as the most negative difference over all pins of a
check (after, slow and fast): input setup 3.9 and 3.2 ps, input hold 3.8
and 0.4 ps, output setup 8.2 and 2.7 ps (``u_part1/clu_data[56]``, whose
driver-to-pin wire is counted in full), output hold 2.9 and 3.3 ps. The
medians lie within 2 ps of flat. The shift-mode arc of ``rst_core_n``
matches flat within the input setup figures above. It would read the
partition's clock insertion (1.7 ns at slow) pessimistically if a top
timed ``rst_core_n`` from a register in shift mode, which this top does
not.


Not run
-------

- ``make boundary-timing`` on the release top's final database was not
  written yet when the figures above were taken. It was run afterwards
  (next section).
- The typical corner, which the check does not time.
- The top's sign-off on the new views. The flat-timing script read the
  SPEF files the same way the check did. It now keeps the coupling
  capacitors too (commit 5b55aac), which left its worst figures on the
  same routed top unchanged. It keeps the reconvergence pessimism
  removal, because it reads slack at endpoints, where the removal
  belongs to each path's own launch and capture clocks, and not at
  intermediate pins.
- A top layout built against the new views. This top's tree was balanced
  and its hold repaired against the views of run model-1.

On the release top's final database
-----------------------------------

Once the release build's top had passed its fix stage, ``make
boundary-timing`` (commit 7935442) ran on its final netlist and SPEF, first
with the release build's views (the view writer of run model-1) and then
with the views of the new writer (taken into the flow by commit 1fca103):

.. list-table:: Largest optimism (ps), release views / model2 views, final top
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, slow
     - +29.6 / +7.4
     - +1.2 / +4.6
     - +12.6 / +6.5
     - +22.8 / +7.3
   * - func, fast
     - +16.1 / +2.9
     - +0.8 / +5.1
     - +5.8 / +4.0
     - +13.2 / +4.2
   * - shift, slow
     - +1713.1 / +7.4
     - +1.1 / +4.6
     - +12.6 / +6.5
     - +22.8 / +7.3
   * - shift, fast
     - +731.7 / +2.8
     - +0.7 / +4.9
     - +5.8 / +4.0
     - +13.2 / +4.2

.. code-block:: text

   [boundary] boundary timing passed, no path more than 10 ps optimistic in the model

The release build's own run of the check, on commit ecba749 before its
two fixes, read 84.4 ps of output hold on ``u_part0/clu_data[2]`` on the
same database. The top was still laid out and repaired against the
release views, so its sign-off on the new views was not run.

Where the change is kept
------------------------

The check's two fixes went in with commit 7935442 and the view writer
with commit 1fca103, after the release build had run on the views of run
model-1. No top has been laid out against the new views yet.
