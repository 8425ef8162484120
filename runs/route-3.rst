route-3: the partition on its new outline
=========================================

The outline was derived again from the routed area of run route-2 (see the
plan's Floorplan section): the partition is now 1760.16 x 899.64 um, with
a 191 um pin gap between the banks. The flow was run five times from the
floorplan to the repair after detailed routing, each time with the fix
that the run before called for. The figures are the flow's own, on
extracted wires at the slow corner for setup and the fast corner for hold.
The sign-off command ran on the first of these runs only.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Route setup (ns)
     - Route hold (ns)
     - After repair, setup / hold (ns)
     - Utilization
   * - a
     - new outline
     - -1.523
     - -0.004
     - -0.601 / -0.088
     - 52.1%
   * - b
     - read capture registers at the memory pins, south pins off the
       straps, no setup violations allowed to hold repair at the tree
     - -0.793
     - -0.075
     - -0.409 / -0.120
     - 52.1%
   * - c
     - repair on global-route parasitics
     - -0.793
     - -0.075
     - -0.592 / +0.006
     - 52.1%
   * - d
     - repeaters on wires over 400 um
     - -0.282
     - -0.026
     - -0.284 / +0.027
     - 52.9%

Run a went through the sign-off command. Routing and LVS failed on three
hit pins that the floorplan had put on a VSS strap at x = 868.8 um, on the
south edge, where the strap's via stack reaches the rail. The floorplan
kept pins off the straps on the north edge only.

.. code-block:: text

   fail shorts: 3 shorts: VSS to hit_data[21] on Metal2 at 867.913 0.048 um, ...
   fail setup/func/slow_1p08V_125C: -0.47613 ns (at least 0), xing_start to u_lb_write.written[6]$_DFFE_PN0P_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lb1.u_macro/A_DOUT[52] 80.45 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew497/X 13 (at most 8)

Its worst setup path ran through a 0.59 ns delay cell that hold repair had
put on ``xing_start``, because the clock-tree stage let hold repair take
setup slack. The capacitance miss was a bank output driving 290 um of wire
to its capture register, and the fanout miss a slew buffer that
``repair_design`` had hung on 13 mask pins of ``u_tof``. Antennas passed,
and DRC failed only on the same three pins.

In run b the capture registers stand at their memory pins. The repair
after routing read its new nets without parasitics, and the routed result
was 0.4 ns worse than the repair had seen. Run c repairs on global-route
parasitics instead. That closed hold but not setup, because the worst path
was a ``sg13g2_nand4_1`` of the window's read mux driving a 726 um wire to
its ``close_tot`` register, which stays under the slew limit at placement.
Run d puts repeaters on every wire over 400 um from detailed placement on,
and its worst paths are ``rd_ready`` into the readout's output registers
(-0.284 ns) and the crossing-select fanout of ``close_entry`` (-0.269 ns).

``rd_ready`` is tied high by the top beside the pin, so the partition's
constraints now give the top 20% of the period for it instead of the north
edge's 60%. A skid register behind the output, which would have let
``rd_ready`` be registered, was written and not kept, because the top-level
testbench holds ``rd_ready`` high and could never exercise it. The next run
is route-4.
