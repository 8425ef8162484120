top-route-6: pins and Metal4 off the straps (stopped in the repair round)
=========================================================================

The top was laid out again from the floorplan on the flow of commit
7184933: north and south pins kept 1.5 um clear of every TopMetal1 strap,
a Metal4 obstruction 0.3 um wider than each strap from global routing on,
and the fix stage's driver sizing and repeaters of run top-route-5. The
partition's views are those of run route-6.

.. code-block:: text

   [flow] pins kept off 411 strap places on the north and south edges
   [flow] 414 Metal4 keep-outs under the TopMetal1 straps
   [flow] grt overflow 0, report in build/dht_top/logs/grt_congestion_repair.rpt
   [flow] grt slow setup: worst slack 0.170 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack -1.251 ns, TNS -41.818 ns
   [flow] route fast hold: worst slack 0.049 ns, TNS 0.000 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt

Global routing with the keep-outs read no overflow and 6.1% use of Metal4,
and detailed routing ended with no marker after two antenna rounds. The
routed setup miss is again the lanes' limit adders, which the repair round
sized in run top-route-5. The repair round's detailed route was still at
12 markers after its ninth pass, 40 minutes in, when the run was stopped
to land the work, so this run has no GDS, no flat timing and no sign-off
result. Whether the keep-outs slow the repair round's routing, and whether
they clear M4.b, is open.

``make check-targets`` on the partition of run route-6 and the top of run
top-route-5 passed every target: partition utilization 52.0%, aspect ratio
6.132, channels 21.6 um, pins of both levels, partition clock skew
0.378 ns, top clock skew 0.440 ns with each partition's registers within
0.16 ns of the top's mean, IR drop 0.191% across the levels on VSS, and no
withdrawn macro.
