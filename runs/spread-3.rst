spread-3: partition copies counted as the target check counts them
===================================================================

This run repeats the top's global-route stage of the release build of run
release-1 (commit ecba749) with the balancing step of commit 11ea35f. The
kit, the partition and the top's stages up to the tree (``cts.odb``) were
copied from that build. Only the global-route stage ran, on 4 threads, in
394 s.

Cause
-----

In run spread-2 the balancing step brought the top's own registers within
0.280 ns at the detailed-route stage, but ``u_part0`` and ``u_part1`` then
lay 0.122 and 0.058 ns after the top's latest register, and the target
check failed on both. The step took each sink at its late arrival and a
partition copy at its pin's late arrival plus the view's latency. The
check takes every register at its midway arrival, and a copy at its pin's
midway arrival plus the partition's own mean. Since the SDC derates every
clock cell and wire by 0.95 early and 1.05 late, the registers carry the
derate over their whole 3.7 ns and a copy only over its 1.8 ns to the pin.
A copy that the step put level with the registers came out about 0.1 ns
later in the check.

Fix
---

The step now takes every sink at its late arrival over the late derate,
which is its midway arrival, and the delay cells' delays the same way. The
session times the slow and fast corners together, so a pin's early arrival
is the fast corner's and can't be used directly. A copy counts at its pin's
midway arrival plus the view's latency, which lay within 10 ps of the
partition's own routed mean in the release build (2.028 against
2.038 ns). After the last round the step prints each copy against the top's
registers.

.. code-block:: text

   [flow] grt balance: round 1, 5489 clk_core sinks from 3.447 to 3.982 ns, spread 0.534 ns
   [flow] grt balance: round 6, 5489 clk_core sinks from 3.636 to 3.850 ns, spread 0.214 ns
   [flow] grt balance: u_part0 registers at 3.705 ns, top registers from 3.642 to 3.850 ns
   [flow] grt balance: u_part1 registers at 3.755 ns, top registers from 3.642 to 3.850 ns
   [flow] grt balance: u_part2 registers at 3.743 ns, top registers from 3.642 to 3.850 ns
   [flow] grt balance: u_part3 registers at 3.754 ns, top registers from 3.642 to 3.850 ns
   [flow] grt slow setup: worst slack 0.056 ns, TNS 0.000 ns
   [flow] grt fast hold: worst slack 0.044 ns, TNS 0.000 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure at the global-route stage (``grt.odb``)
     - release-1 (no balancing)
     - spread-2
     - spread-3
   * - Spread before and after balancing, step's measure (ns)
     -
     - 0.662, 0.214 (late arrivals)
     - 0.534, 0.214 (midway arrivals)
   * - Copies within the top's window, step's measure
     -
     - not printed
     - 4 of 4, 3.705 to 3.755 ns in 3.642 to 3.850 ns
   * - Setup at slow, after repair (ns)
     - +0.115
     - +0.043
     - +0.056
   * - Hold at fast, after repair (ns)
     - +0.035
     - +0.048
     - +0.044
   * - Overflow
     - 0
     - 0
     - 0

Not run
-------

Detailed routing, the repair round, the fix stage and the target check did
not run on this layout, so the copies' places in the check's own measure
on extracted wires are not known from this run. The clean build of
commit 11ea35f runs the step in full.
