top-route-5: the top on the wider partitions
============================================

The top was laid out on the views of the partition from run route-6, on the
new outline (partitions 1814.40 um wide on a 1836 um step, 21.6 um
channels, die 7394.40 x 1205.82 um), with the RTL of commit eade597 (each
lane copies the vertex times and the threshold before its own limit
adders) and four flow changes:

- the rows stop one row short of each partition's north and south edges
  and two sites short of its sides;
- the clock tree balances the stages inside each register tap, padding the
  highest stages whose registers all run early, and splits every clock net
  over a fanout of 8 (the ``clk_link`` root and three lane gates drove 16);
- a repair round after detailed routing (``make eco-top``) sizes cells on
  the extracted wires, then repairs slew, capacitance, fanout, setup and
  hold on placement parasitics and routes the changes;
- a fix stage after it (``make fix-top``) sizes cells again on the
  extracted wires of the repaired top.

.. code-block:: text

   [flow] clk_core at slow corner: 5485 registers, insertion delay mean 3.676 ns, 3.485 to 3.856 ns, skew 0.371 ns
   [flow] grt slow setup: worst slack 0.069 ns, TNS 0.000 ns
   [flow] route slow setup: worst slack -1.371 ns, TNS -17.458 ns
   [flow] eco_sized slow setup: worst slack 0.048 ns, TNS 0.000 ns
   [flow] eco slow setup: worst slack -0.115 ns, TNS -0.145 ns
   [flow] fix slow setup: worst slack 0.212 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.034 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

The tree's skew at the slow corner fell from 0.840 ns (run top-route-4) to
0.371 ns. The shared limit adders are gone, but each lane's own 13-bit
adders read -1.37 ns once routed, while the global-route estimate had them
met. Lane 0's adder cells lie under two register taps, whose arrivals
differ by 0.40 ns on the routed tree, and a ``sg13g2_xor2_1`` with no
stronger size drives 66 fF of wire on the worst path. Sizing on the
extracted wires closed it. A repair on global-route parasitics of the
routed top stopped with RSZ-0074 (a net whose global route the antenna
rounds had left open), so the rest of the round runs on placement
parasitics.

Sign-off on the fix stage's GDS (``make flat-timing`` passed too, with
setup +0.212 ns and hold +0.011 ns as its worst figures):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_trigger.u_lane3.u_band_gate.u_icg/SCE 2.83 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_trigger.u_lane2.late_fields[6]$_DFF_P_/Q 347.1 fF (at most 300)
   FAIL  routing      5 of 6 items passed
           fail shorts: 11 shorts: VSS to hit0_valid on Metal2 at 908.173 0.048 um, ...
   FAIL  lvs          9 of 10 items passed
           fail shorts: 2 shorts: VDD [wire1205/VDD] with trg_data[19] [output219/X] with ro_data[12] [output171/X], ...

The run took 92 minutes on 8 cores, DRC 5,518 s of them, and ended:

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 5518 s
           fail rule/M2.b: 3 ... at (909.95, 0.10) in dht_top, (3698.05, 1205.72) in dht_top, (4581.95, 0.10) in dht_top
           fail rule/M4.b: 2351 ... at (6451.84, 1171.71) in dht_top, (6436.16, 1130.22) in dht_top, ...
           fail rule/NBL.c: 608 ... at (5543.52, 434.70) in dht_top, (7358.88, 434.70) in dht_top, ...
           fail rule/NBL.d: 932 ... at (5543.52, 472.50) in dht_top, (7358.88, 472.50) in dht_top, ...
           fail rule/NW.b1: 920 ... at (7358.88, 472.50) in dht_top, (5543.52, 472.50) in dht_top, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL dht_top (not signed off): 24 passed; failed: equiv, rtl, routing, drc, lvs, electrical

Equivalence and the RTL comparison stopped at once, because the inserted
scan entry named ``u_part*/scan_in*``, which is no port. With that entry
taken out, both run and fail on the 24 scan inputs of ``u_part1`` to
``u_part3``, which the top's scan stitching wires to the previous copy's
scan outputs after synthesis (commit 7184933, on the GDS of this run's
repair round). The RTL ties them, so the next step is to declare those
connections in the RTL, as the partition's own scan ports already are.

The M4.b misses lie at the edges of the TopMetal1 straps, where the via
stacks down to the Metal1 rails have Metal4 pads as wide as the strap and
the router left Metal4 wires 0.08 to 0.12 um from them (the router reads
0 markers). The three M2.b misses are the pin shorts below. NW.b1, NBL.c
and NBL.d lie along the partitions' west and east edges, where the top's
rows stop only two sites short of the partition and its cells' wells come
closer than 1.8 um to the partition's own. The M2.d minimum-area misses
that an earlier deck pass showed did not appear in this list.

Slack, port skew and the partition-edge shorts of run top-route-4 are
closed. The shorts that remain are top pins on Metal2 at the north and
south edges that lie on the via stacks between the TopMetal1 straps and
the edge rails. The shorts through port nets that run top-route-4's LVS
found were of this kind too, not partition-edge ones. The top's
floorplan now keeps those pins off every strap place, and the fix stage
sizes up drivers within 15% of their capacitance or slew limit on the
extracted wires (run top-route-6).
