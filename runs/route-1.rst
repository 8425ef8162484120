route-1: first partition clock tree, routing and sign-off run
=============================================================

The partition went from its placed database (run place-3) through the clock
tree, global routing, detailed routing, final views and GDS, and the
sign-off command then ran every check on it (commit 33a0a48 holds the
stages). The verdict is SIGNOFF FAIL: 24 checks pass, and routing, drc,
lvs, slack, electrical and record fail. Each miss is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS / TNS (ns)
     - Other
   * - clock tree
     - +0.049 / 0
     - +0.024 / 0
     - register clock mean 2.315 ns, SRAM clocks 0.31 to 0.52 ns early
   * - global route, before repair
     - -0.021 / -0.021
     - -0.068 / -0.811
     - overflow 0
   * - global route, after repair
     - +0.068 / 0
     - +0.034 / 0
     - 36 hold buffers, 40 diodes, no antenna violation
   * - detailed route, extracted
     - -0.713 / -2.511
     - -0.030 / -0.054
     - 9 router markers, all on the north edge
   * - sign-off
     - -0.655 / -1.653
     - +0.029 (fast), +0.169 (slow)
     - 4 DRC markers, utilization 54.6%

Three things decided the run. Synthesis ties the reset of every flop that
has none to one ``sg13g2_tiehi``, a net of 3,649 pins that stalled the
antenna check, so the clock-tree stage now gives each tied pin its own tie
cell. A Metal2 adjustment of 0.65 left vertical overflow in the north pin
gap, and 0.4 on Metal2 and Metal3 with 0.15 above routed with no overflow.
Hold repair allowed to break setup at global route put a 0.6 ns delay on
``xing_start``, so it no longer may.

The routing, DRC and LVS misses have one cause. The north pins are placed
at the floorplan, before the grid, and the Metal4 straps at x = 818, 844
and 869 um run into the pin gap, so some pins lie on a strap and short to
it. The slack and electrical misses come from the window's crossing-select
mux, whose select drives 185 fF through a chain of small buffers after
routing, and from the missing repair after detailed routing.

Sign-off read 28.2 mW for the workload run, a clock latency of 2.28 ns with
0.357 ns of skew, and 0.099% static IR drop. The IR figure is optimistic,
because the grid was fed over every Metal5 pin rather than at the top's
TopMetal1 crossings. Routed utilization is 54.6%, against the 52% target:
the tree, the tie cells and repair added 31% to the placed cell area, not
the 15 to 20% that the outline was derived with.
