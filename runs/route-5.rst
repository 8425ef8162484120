route-5: the partition on its wider outline
===========================================

Run route-4 signed off at 53.6% routed utilization against the target of
52%, because the repair after routing added buffers to an outline derived
from run route-2. The partition was widened to 1814.40 um at the same
height (commit a75c554), from the routed area of run route-4 (0.848 mm2 of
cells and macros), and the top's partition step grew to 1836 um, which
leaves 21.6 um channels. The partition was built again from synthesis to
its views in 22 minutes, detailed routing and the repair after it on 8
threads.

.. code-block:: text

   [flow] route: utilization 51.5%, macros and fill-free cells over the core
   [flow] eco: 542 cells added, wires of 0 nets taken off
   [flow] final slow setup: worst slack 0.428 ns, TNS 0.000 ns
   [flow] final fast hold: worst slack 0.020 ns, TNS 0.000 ns
   FAIL  electrical   17 of 19 items passed, 117 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lb0.u_macro/A_REN 0.6198 ns (at most 0.5952)
   SIGNOFF FAIL dht_part (not signed off): 28 passed; failed: electrical

Sign-off passed every other check, DRC included (970 s), with setup
+0.519 ns, hold +0.043 ns and 410,270 um2 of cells, which is 52.0% of the
core with the memories.

The one miss is the read enable of the west bank. A ``sg13g2_buf_1`` that
the repair had placed drives it and three other pins through 70 fF, and the
flow's own extraction read 0.62 ns at the pin as well. The repair after
routing works on global-route parasitics and saw the pin inside its
limit. The memories' inputs allow 0.595 ns where the cells allow 2.5 ns, so
the repair now sizes up any weak buffer, or puts a ``sg13g2_buf_4`` at the
pin, wherever a memory input reads 0.4 ns or more on those parasitics. That
took 15 memory pins in run route-6.
