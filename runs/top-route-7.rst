top-route-7: scan links in the RTL and wider row gaps at the partitions
=======================================================================

The top was laid out again from synthesis, on the partition views of run
route-6, with two changes that sign-off of run top-route-5 called for:

- The top RTL (commit 463ba0b) connects each partition copy's scan inputs
  to the previous copy's scan outputs, as the scan stitching does, so that
  the netlist after stitching keeps the RTL's connections. This is the
  second RTL change after freeze, with the equiv and rtl misses of run
  top-route-5 as its reason.
- The top's rows stop nine sites (4.32 um) from each partition's sides, in
  place of two, so that 3.84 um of PWell lies between the top's NWell and
  the partition's. At two sites it was 0.48 um, against 1.8 um (NW.b1),
  2.2 um (NBL.d) and 3.2 um (NBL.c).

The flow was otherwise that of run top-route-6 (pins and Metal4 kept off
the TopMetal1 straps).

.. code-block:: text

   [flow] clk_core at slow corner: 5485 registers, insertion delay mean 3.689 ns, 3.513 to 3.959 ns, skew 0.445 ns
   [flow] 414 Metal4 keep-outs under the TopMetal1 straps
   [flow] grt slow setup: worst slack 0.198 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack -0.801 ns, TNS -27.635 ns
   [flow] route: 0 router markers, see build/dht_top/route_drc.rpt
   [flow] eco_sized slow setup: worst slack 0.104 ns, TNS 0.000 ns
   [flow] eco: 0 router markers, see build/dht_top/eco_drc.rpt
   [flow] fix slow setup: worst slack 0.224 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.025 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

Global routing read no overflow. Detailed routing took 36 minutes and the
repair round 30. The repair round's router sat at 5 Metal2 markers on two
nets for ten passes before its antenna rounds cleared them, so the fix
stage now reroutes any net named in the repair round's marker report (none
in this run).

A full sign-off run was started on this GDS and stopped after its first
checks, once the misses below were known, so that the run after the fix
could be judged in full instead. Equivalence now holds, and only its
pending row failed it. One flop's output was over its capacitance limit.

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 40 s
           fail pending/*: nothing fails under the pending row dht_top:equiv: remove the row
   OPEN  electrical   17 of 19 items passed, 100 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.g_vertex[14].stored[0]$_DFF_PN0_/Q 600.2 fF (at most 600)
   PASS  slack        39 of 39 items passed, 101 s

``make flat-timing`` failed on hold at the fast corner by 0.001 ns, in both
modes, on the path from ``u_part1``'s ``clu_data[16]`` register to
``u_trigger.u_lane1.band_residuals[16]``. The flow, which times each
partition by its view, read the same path at +0.025 ns. The scan-shift
simulation passed on all eight chains (2,536 to 2,542 elements).

The fix stage of run top-route-8 answers both. DRC, LVS, routing and the
RTL comparison were not reached on this GDS.
