route-4: the partition signs off
================================

The partition was built from the floorplan to GDS with the fixes of run
route-3 and the 20% budget on ``rd_ready`` (commit 796f86e, the constraint
change in the commit before), and the sign-off command ran every check
twice: once with the pending rows of run route-2 still listed, which it
refused because nothing failed under them, and once with the rows removed
and ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 41 s
   PASS  electrical   19 of 19 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  lvs          12 of 12 items passed, 334 s
   PASS  drc          3 of 3 items passed, 882 s
   SIGNOFF PASS dht_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-4
   * - setup, func, slow (ns)
     - -0.249
     - +0.186
   * - hold, func, fast (ns)
     - -0.032
     - +0.052
   * - slew, capacitance, fanout pins over
     - 24, 6, 1
     - 0, 0, 0
   * - antenna nets
     - 2
     - 0
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
   * - utilization (sign-off's figure)
     - 54.5%
     - 53.6%
   * - clock latency, skew (ns)
     - 2.27, 0.302
     - 2.32, 0.522
   * - static IR drop
     - 0.094%
     - 0.151% (VSS)
   * - power
     - 28.2 mW
     - 28.5 mW
   * - placed cells, cell area
     - 18,839, 388,454 um2
     - 20,303, 409,447 um2

The flow's stages read, at the slow corner for setup and the fast corner
for hold: +0.076 ns after placement, +0.084 / +0.023 ns after the tree,
+0.090 / +0.027 ns after global routing, -0.162 / -0.028 ns after
detailed routing and +0.100 / +0.023 ns after the repair round.

What this run leaves open:

- Utilization reads 53.6%, over the 52% target by 1.6 points, because the
  repair after routing added 651 cells on top of the 52.9% that detailed
  routing read. ``make check-targets`` fails on it. A width of about
  1786.6 um would bring it to 52.8%, with the partition step unchanged
  and 13 um channels.
- The IR drop is fed over every Metal5 pin, not at the top's TopMetal1
  crossings, so it is optimistic.
- Clock skew rose to 0.522 ns, because the read capture registers now stand
  at the memory pins, away from the tree's clusters. The sign-off command
  passes it, and the target check's window of 0.5 ns around the mean holds.
