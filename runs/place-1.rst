place-1: first placement on the plan's outline
==============================================

Both levels were placed on the plan's first outline, a partition of
1760.16 x 1020.60 um in a die of 7232.16 x 1202.04 um. The working tree was
commit 151103c with edits to the partition's back end.

Without port buffering and repair, the first partition placement read a WNS
of -33.1 ns, all of it on the reset and scan-enable nets, which had no
buffers. The detailed-placement stage now buffers the ports, repairs slew,
capacitance and fanout, repairs setup, removes chains of rebuffer cells that
the first repair leaves on a side path, and repairs setup again.

The top then missed by 0.627 ns, on ``ro_ready``::

    3.700    3.700 v input external delay
    0.020    3.720 v ro_ready (in)
    ...
    0.963    5.801 ^ _13773_/Y (sg13g2_a21oi_2)
    0.712    6.512 ^ wire507/X (sg13g2_buf_16)
    ...
    0.226    8.344 ^ u_fifo3.count[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.627   slack (VIOLATED)

The readout port leaves 4.6 ns of the period, and ``ro_ready`` popped all
four lane FIFOs in the same cycle. A skid register now takes the frame's
word when the pin register stalls, so ``ro_ready`` drives only the two
output registers and the frame steps on the skid register's state. The
readout latency stays at 11 cycles in the bench.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ns)
     - WNS after (ns)
     - Placed utilization
   * - partition
     - -33.1 (no repair)
     - +0.002
     - 41.0% (42.0% after repair)
   * - top
     - -0.627 (``ro_ready``)
     - -0.088
     - 86.9%

The partition's placed utilization of 41.0% failed the floorplan check's
window of 45 to 50%. The window was derived from the plan's estimate of
16,000 cells, and the partition has 11,300, so the outline was derived
again from the measured area (run place-2).
