route-2: north pins kept off the power straps
=============================================

In run route-1 the routing, DRC and LVS misses all lay on the partition's
north edge. Three Metal4 straps of the logic grid run up the pin gap to the
top rail (VSS at x = 817.3 to 819.5 um and 867.7 to 869.9 um, VDD at 842.5 to
844.7 um), and the pins, placed at the floorplan before the grid exists,
landed on them and on their via stacks. The floorplan now keeps every north
pin 0.3 um clear of each strap that reaches the top rail, with the strap
pitch, offset and width shared with the power-grid stage. A clearance of
0.6 um left one pin group without room (PPL-0111), because the 195 pins need
94 um of the 111 um gap.

The stages after placement were run again unchanged (commit 8c91677), and
the sign-off command ran every check.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - router markers
     - 9
     - 0
   * - routing, DRC, LVS
     - fail
     - pass
   * - antenna
     - pass
     - fail, 2 nets (ratio 320.5 and 272.4 against 200)
   * - setup at func/slow (ns)
     - -0.655, TNS -1.653
     - -0.249, TNS -1.906
   * - hold at func/fast (ns)
     - +0.029
     - -0.032
   * - slew, capacitance, fanout pins over
     - 26, 1, 1
     - 24, 6, 1
   * - utilization
     - 54.6%
     - 54.5%
   * - clock latency, skew (ns)
     - 2.28, 0.357
     - 2.27, 0.302
   * - static IR drop
     - 0.099%
     - 0.094%
   * - power
     - 28.2 mW
     - 28.2 mW

The verdict is still SIGNOFF FAIL. The worst setup path now starts at
``rd_ready``, which is not registered at the pin. The one hold miss is a
window register into a latency-buffer data input. Slack, slew, capacitance
and fanout all wait on a repair round after detailed routing, which the
flow does not have yet, and the two antenna nets on one more antenna round
or diodes at the fanout buffers. The IR figure is optimistic for the same
reason as before: the grid was fed over every Metal5 pin.
