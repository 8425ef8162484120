route-7: the partition under the new design rules
================================================

This run lays out the partition again from synthesis (commits d3ba43b and
01960fd) with three changes:

- The SDC holds data transitions to 1.263 ns, clock transitions to 0.329 ns
  and loads to 0.6 pF (derived in the plan, section Design rules), and the
  sign-off configuration sets ``timing.max_slew_ns = 1.263``. Every repair
  stage works to these limits.
- Antenna repair after global and detailed routing takes a margin of 25%,
  because the kit's deck, with only diodes over 0.16 um2 counted, read 209
  against 200 on a memory input (``u_tof.u_macro``) whose net the router's
  checker had passed (run top-route-8).
- The repair round ends with a second pass on the extracted wires, which
  sizes up every driver still over the transition or capacitance limit.

The first pass of the run (commit d3ba43b, without the second pass) failed
sign-off's electrical check on seven clock-gate enables of the window.
Each is a ``sg13g2_nor4_1`` that drives a ``sg13g2_slgcp_1`` about 250 um
away, and the repair round, which works on global-route parasitics, left
them over the new limit:

.. code-block:: text

   u_front.u_window.g_entry[6].u_entry.g_slot[2].u_gate.u_icg/GATE    1.263000    1.993764   -0.730764 (VIOLATED)
   FAIL  electrical   17 of 19 items passed, 225 s

The second pass sized the seven drivers up to ``sg13g2_nor4_2`` and routed
their 35 nets again:

.. code-block:: text

   [flow] eco: _14179_ sized up to sg13g2_nor4_2 on the extracted wires
   [flow] eco: 0 cells added, wires of 35 nets taken off
   [flow] final slow setup: worst slack 0.357 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.022 ns, TNS 0.000 ns

The partition's views were then written with the reworked view writer of
run model-1 (commit 20946af), and the abstract LEF was given the antenna
areas of every signal pin (``flow/lef_antenna.py``: gate area, diffusion
area and the partition's own metal on each layer, from the final DEF).

Full sign-off with ``--record``, with the feed points of run ir-feed-1:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dht_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - transition limit, data and clock (ns)
     - 2.507 (Liberty)
     - 1.263 and 0.329
   * - smallest transition slack, slow (ns)
     - +0.143 (memory pin ``A_DIN[53]``, 0.595 limit)
     - +0.0004 (``wire563/A``, 1.2626 against 1.263)
   * - setup, func, slow (ns)
     - +0.531
     - +0.457
   * - hold, func, fast (ns)
     - +0.043
     - +0.043
   * - cell area (um2), placed cells
     - 410,483, 20,171
     - 411,526, 20,124
   * - routed utilization
     - 52.0%
     - 52.1%
   * - clock latency, skew (ns)
     - 2.027, 0.378
     - 2.038, 0.416
   * - power (mW), IR drop
     - 28.2, 0.154% (every pin)
     - 28.2, 0.150% (feed points)
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The smallest transition slack is 0.4 ps. Sign-off extracts its own
parasitics, and a net this close to the limit can cross it in another
extraction, so the second pass should work to a margin. It was not rerun
for this.
