top-route-9: the top under the new design rules
===============================================

This run lays out the top again from the floorplan (commit d3ba43b, with
the fix stage of commit 1139709 and the partition views of commit 20946af)
on the partition of run route-7. What changed against run top-route-8:

- The SDC holds data transitions to 1.263 ns, clock transitions to 0.329 ns
  and loads to 0.6 pF, and every repair stage works to them. The fix stage
  sizes up drivers at 85% of these limits (1.07 ns, and 0.85 of each
  driver's own load limit up to 0.6 pF).
- The partition's abstract carries the antenna areas of every pin, so the
  top's antenna repair and sign-off's antenna check see the partition's
  gates and diffusions behind each pin.
- The fix stage places a hold delay at the pin it feeds. It used to take
  the origin of the endpoint's cell, which for a partition pin lies 900 um
  from the north edge, and the long wire from there broke the strict
  antenna deck at three partition inputs in run top-route-8.
- The fix stage balances ``clk_core`` on the extracted wires by stepping the
  tree's own delay cells (run spread-1), and keeps clock-tree cells out of
  its sizing and repeater steps.
- The partition's views come from the reworked view writer (run model-1).
  The floorplan, tree and routing stages ran on the views of route-7's
  first pass. The repair round and the fix stage ran on the final views.
- The GDS is streamed with the partition's via cells under their own
  names and the partition's GDS read over the stream once (run merge-1).

.. code-block:: text

   [flow] grt slow setup: worst slack 0.169 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack -0.874 ns, TNS -25.698 ns
   [flow] eco slow setup: worst slack 0.085 ns, TNS 0.000 ns
   [flow] fix: clk_core before balancing 3.549 to 4.163 ns, spread 0.614 ns
   [flow] fix: clk_core after 4 steps 3.631 to 4.031 ns, spread 0.400 ns
   [flow] fix: 20 of 28 drivers near their capacitance or slew limit sized up
   [flow] fix: 10 repeaters beside far loads
   [flow] fix: 33 hold delays
   [flow] final slow setup: worst slack 0.155 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.040 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

The antenna repair found 19 nets after global routing, 2 in the repair
round and 1 in the fix stage, and put in 24, 5 and 1 diodes.

Full sign-off (``signoff run signoff/dht_top.toml -j 10 --record``, 98
minutes, DRC 5,860 s of it), on the partition's report of run route-7:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 44 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        39 of 39 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 144 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  lvs          10 of 10 items passed, 634 s
   PASS  drc          3 of 3 items passed, 5860 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dht_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-route-8
     - top-route-9
   * - Setup, slow (ns)
     - +0.308
     - +0.234
   * - Hold, fast (ns)
     - +0.084
     - +0.085
   * - Transition limit (ns)
     - 2.507 (Liberty)
     - 1.263 data, 0.329 clock
   * - Power (mW), IR drop
     - 141.7, 0.036% (every pin)
     - 142.0, 0.042% (feed points)
   * - Port-register skew (ns)
     - 0.074
     - 0.047
   * - Cell area (um2)
     - 614,873
     - 628,512
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass (partition gate areas in the abstract)

Own checks on this GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-8
     - top-route-9
   * - ``make flat-timing``, setup at func/slow
     - +0.172 ns
     - +0.155 ns
   * - ``make flat-timing``, hold at func/fast
     - +0.018 ns
     - +0.006 ns (``u_cmd.word[14]``)
   * - ``make boundary-timing``, largest optimism
     - 627 ps (old view writer, run model-1)
     - 84.3 ps, output hold on ``u_part0/clu_data[2]``, slow (fails the 10 ps goal)
   * - ``make check-merge``
     - 71 faults (run merge-1)
     - 4 of 4 copies equal, 32 of 32 layers each
   * - ``make antenna-strict``
     - 284 (three partition inputs), 209 (memory input)
     - 236.2, 224.8, 214.0, 207.0, 200.5 behind ``u_part0`` inputs; none in the top's logic or the partition's memories
   * - ``make check-targets``, top clk_core spread
     - 0.666 ns
     - 0.374 ns against 0.287 (fails); partition 0.417 against 0.415 (fails)
   * - ``make scan-sim-part scan-sim-top``
     - 8 chains pass at each level
     - 8 chains pass at each level
   * - ``make xcheck``
     - pass
     - pass

Flat hold at the fast corner fell to +0.006 ns on the path from the command
port into ``u_cmd.word[14]``. The flow, which times the partitions by their
views, read +0.040 ns as its worst hold. The difference was not traced.
