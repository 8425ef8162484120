top-route-1: the top's first detailed route
===========================================

The top was laid out on the new outline, with lanes 1 and 2 beside their
partitions' pin gaps, and routed in detail for the first time. Its partition
views came from an intermediate routed partition (run route-3, run c), so
the top's timing figures here are estimates and were not kept. The run was
stopped in its second antenna round, once the next partition was ready.

The first attempt stopped at pin access, because the partition's abstract
covered its own pins with the obstruction:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part0/acc_valid (dht_part).

The abstract is now written with its obstruction cut away over each edge
pin, from the pin's inner end to beyond the edge and 0.3 um to either side
(flow/lef_notch.py). With that, pin access completed in 48 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route, before repair
     - no overflow (run top-cts-1: 2,426), setup -0.876 ns
   * - global route, after repair
     - no overflow, setup -0.016 ns, fast hold +0.051 ns
   * - detailed route, first pass
     - 0 markers after 5 iterations, 10.4 minutes on 6 threads
   * - antennas after the first pass
     - 63 nets over the ratio
   * - first antenna round
     - 26 nets left, 36 markers (28 Metal5 shorts) after 16 minutes in one
       tile

The global-route stage read its overflow from a congestion report that an
earlier run had left behind (2,426); the stage now deletes the report
before it routes. A larger antenna margin at global route (30 in place of
10) was tried in run top-route-3 and stopped global routing on congestion.
