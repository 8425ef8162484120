route-6: the wider partition signs off
======================================

The repair after routing now gives every memory input that reads 0.4 ns or
more on global-route parasitics a strong driver (run route-5). On the
database of run route-5 it sized up or buffered 15 memory pins, the west
bank's read enable among them, and the stage was run again from the routed
database, followed by the final views (one session a corner) and a full
sign-off run with ``--record``.

.. code-block:: text

   [flow] eco: u_lb0.u_macro/A_REN at 0.137 ns, driver fanout970 strengthened
   [flow] eco: 556 cells added, wires of 0 nets taken off
   [flow] eco slow setup: worst slack 0.439 ns, TNS 0.000 ns
   [flow] eco fast hold: worst slack 0.021 ns, TNS 0.000 ns
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        42 of 42 items passed, 113 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dht_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (1760.16 um)
     - route-6 (1814.40 um)
   * - setup, func, slow (ns)
     - +0.186
     - +0.531
   * - hold, func, fast (ns)
     - +0.052
     - +0.043
   * - cell area (um2)
     - 409,447
     - 410,483
   * - routed utilization, memories included
     - 53.6%
     - 52.0%
   * - clock latency, skew (ns)
     - 2.315, 0.522
     - 2.027, 0.378
   * - power (mW), IR drop
     - 28.5, 0.151%
     - 28.2, 0.154%
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The IR figure is still fed over every Metal5 supply pin, so it is
optimistic. The run wrote ``runs/signoff.csv``. The partition's views for
the top were written from this database, and the top was laid out on them
(run top-route-5).
