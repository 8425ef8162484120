antenna-2: a diode beside the first gate behind each partition input
====================================================================

The strict antenna deck (``make antenna-strict``) failed the clean build of
run release-1 on seven gates, five of them behind ``u_part0``'s north-edge
inputs. This run gives every signal input of ``dht_part`` a diode of its
own in the partition's flow. The partition was built again from the
release build's tree stage in a copy of that build folder (the stages up
to ``cts`` were kept by their stamps), and the release top was streamed
again with the new partition's GDS (``make gds-top``). The top's database
was not laid out again, which is sound because the partition's pins and
abstract obstructions did not change (see Checks below).

Cause
-----

The release build's report:

.. code-block:: text

   [antenna] FAIL top logic: 200.5 (Ant.b_Metal4) at fanout2886 (3617.41, 980.04)
   [antenna] FAIL top logic: 200.0 (Ant.b_Metal3) at u_trigger.u_lane2.vertex_copy\[90\]$_DFF_P_ (4784.40, 1076.08)
   [antenna] FAIL partition input, net from the top: 248.0 (Ant.b_Metal4) at u_part0/hold7520 (843.57, 823.24)
   [antenna] FAIL partition input, net from the top: 225.1 (Ant.b_Metal4) at u_part0/hold7120 (873.80, 919.55)
   [antenna] FAIL partition input, net from the top: 223.5 (Ant.b_Metal4) at u_part0/input33 (864.12, 881.76)
   [antenna] FAIL partition input, net from the top: 219.0 (Ant.b_Metal4) at u_part0/hold7596 (873.33, 851.51)
   [antenna] FAIL partition input, net from the top: 210.3 (Ant.b_Metal4) at u_part0/hold7641 (923.73, 889.32)

The five partition gates are the only load of ``cfg_clu_tol[4]``,
``acc_xing[8]``, ``cfg_data[0]``, ``cfg_clu_tol[7]`` and ``cfg_data[7]``:
four hold delay cells and one input buffer. The deck counts a diode only
where it is joined to the gate through the layers up to the one it checks.
The top places an ``sg13g2_antennanp`` beside each partition input, but
the top's router chooses the layers that join it, so at Metal4 these gates
saw the top's wire without the diode. Inside the partition only
``test_mode`` had diodes on its pin net, from the antenna repair on its
long net, so the abstract gave a diffusion area on that one of the 118
signal inputs.

Fix
---

``flow/dht_part/pin_diodes.tcl`` seats one ``sg13g2_antennanp`` (2.0154 um2
of diffusion) beside the gate nearest each signal input pin. ``clk_core``
is left out. The global-route stage seats them after its hold repair, on
a legalized placement. The repair round after detailed routing seats them
again after its own hold repair, because that repair puts new delay cells
between some pins and their gates. There a diode more than a row from
the new first gate is moved beside it, and a pin net without one gets one.

The rows at the north pin gap are full. In a trial on the tree stage's
database, ``detailed_placement`` alone put the diodes up to 95 um from
their gates (median 23 um). The script therefore pushes the cells of the
gate's row along by the diode's width towards the nearer gap, or uses the
nearest row above or below with room. In the same trial it shifted 445
cells by up to 11.5 um, and the legalizer then moved nothing.

Three builds ran, one after the other, each from the tree stage:

1. Diodes seated at global route before the repair's buffers were
   legalized. The legalizer then moved 26 diodes up to 72 um from their
   gates. Its deck also read 200.5 at Metal4 on a gate inside the
   partition (``wire2884``), which builds 2 and 3 did not.
2. The repair's buffers legalized first. After global route 103 diodes
   touched their gate and the rest lay within 15.1 um. The repair
   round's hold repair (471 delay cells) then put a new delay cell in
   front of the gate at ten inputs, and split ``test_mode`` with its
   diode behind buffers. In the final GDS 11 diodes were joined to the
   first gate behind their pin only through Metal4 or Metal5.
3. The repair round seats the diodes again, as the flow now does.

The joining layer was read from each build's final GDS by a short script
that is not kept: it follows the metal from the diode's pin up to a
given layer and reports the lowest layer at which the gate's input pin is
reached.

.. list-table:: Diodes at the 118 signal inputs, final database
   :header-rows: 1

   * - Build
     - Pin nets with a diode of their own
     - Touching their gate
     - Farthest (um)
     - Joined through Metal2, 3, 4, 5
   * - 2
     - 117
     - 92
     - 49.9
     - 8, 98, 10, 1
   * - 3
     - 118
     - 107
     - 11.8
     - 9, 108, 1, 0

.. code-block:: text

   [flow] grt: input diodes 118 placed, 0 moved to a new first gate, 0 kept, 0 left to the legalizer
   [flow] eco: input diodes 1 placed, 21 moved to a new first gate, 96 kept, 0 left to the legalizer
   [flow] eco: 543 cells added, wires of 200 nets taken off

The one diode placed in the repair round is on ``test_mode``, whose net
the repair splits behind buffers of its own, taking the earlier diode with
one group. The one diode of build 3 joined through Metal4 is that of
``xing_num[6]``, 11.8 um from its gate. After build 3 the comments above
the two calls and one in ``flow/dht_part/pin_diodes.tcl`` were reworded,
without a change to their commands.

Checks
------

The abstract of build 3 has the release build's size, 246 pins with the
same shapes, layers and directions, and the same 272 lines of
obstructions. Only the antenna lines changed. Every signal input carries
a diffusion area:

.. code-block:: text

   PIN cfg_clu_tol[4]
     ANTENNAPARTIALMETALAREA 19.9120 LAYER Metal4 ;
     ANTENNADIFFAREA 2.0154 LAYER Metal2 ;
     ANTENNAGATEAREA 0.1092 LAYER Metal2 ;

``make check-merge`` on the streamed top reads 4 of 4 copies equal to the
new partition GDS, 32 of 32 layers each, and 314 of 314 shared cells with
the same content.

The partition's sign-off on build 3
(``signoff run signoff/dht_part.toml --only antenna,routing,slack,electrical -j 4 --out build/signoff/pant``,
189 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        42 of 42 items passed, 151 s
   PASS  routing      6 of 6 items passed, 187 s
   figures: wire_length_um=1.2964e+06 period_ns=8.3167 setup_slack_ns=0.53238 hold_slack_ns=0.043232

The strict deck on the streamed top (``make antenna-strict``, 1,619 s):

.. code-block:: text

   [antenna] FAIL top logic: 257.8 (Ant.b_Metal4) at hold9807 (2804.84, 953.36)
   [antenna] FAIL top logic: 200.5 (Ant.b_Metal4) at fanout2886 (3617.41, 980.04)
   [antenna] FAIL top logic: 200.0 (Ant.b_Metal3) at u_trigger.u_lane2.vertex_copy\[90\]$_DFF_P_ (4784.40, 1076.08)
   [antenna] pass partition input, net from the top: no gate over its limit
   [antenna] pass partition, logic: no gate over its limit
   [antenna] pass partition, memory input: no gate over its limit
   [antenna] FAIL 3 cells over the strict limit

Before and after
----------------

The repair round of this run also balances the partition's clock tree
(run pspread-1), which the release build did not, so the timing and
spread rows carry both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - antenna-2, build 3
   * - Strict deck, partition inputs
     - 5 gates, 210.3 to 248.0
     - none
   * - Strict deck, partition logic and memory inputs
     - none
     - none
   * - Strict deck, top logic
     - 200.5, 200.0
     - 257.8 (``hold9807``), 200.5, 200.0
   * - Signal inputs with a diffusion area in the abstract
     - 1 of 118
     - 118 of 118
   * - Diodes in the partition (seated at inputs, from antenna repair)
     - 160 (0, 160)
     - 162 (119, 43)
   * - Sign-off setup, hold (ns)
     - +0.457, +0.043
     - +0.532, +0.043
   * - Sign-off antenna, routing, electrical
     - pass
     - pass
   * - Flow, final stage: setup at slow, hold at slow and fast (ns)
     - +0.357, +0.189, +0.022
     - +0.425, +0.186, +0.017
   * - Router markers after the repair round
     - 0
     - 0
   * - Antenna nets after the repair round (router's checker)
     - 0
     - 0
   * - Routed utilization, cell area (um2)
     - 52.1%, 411,526
     - 52.1%, 411,199
   * - ``clk_core`` spread at slow, mean arrival (ns)
     - 0.417, 2.038
     - 0.259, 2.048

The utilization and spread rows are the partition half of ``make
check-targets``, run as its own script on each ``final.odb``.

The new top gate
----------------

``hold9807`` is a top delay cell on ``u_part1/clu_data[74]``, a partition
output, with the top's own diode ``partition_diode_358`` beside it. The
release build joined that output's driver ``output189`` to its pin
through Metal1 to Metal4, so at Metal4 the top's gate saw the driver's
diffusion. In build 3 the partition's new route joins them only through
Metal5, and at Metal4 the gate no longer sees the driver. The same script
that followed the diodes' metal gave these joins. Builds 1 and 2 failed
``hold9807`` as well (222.5 and 257.8), and one more top delay cell each
for the same reason:

.. list-table::
   :header-rows: 1

   * - Build
     - Top gate, ratio
     - Partition output
     - Driver joined to the pin through, release-1 and this build
   * - 1
     - ``hold9685``, 206.3 at Metal4
     - ``u_part0/clu_data[66]``
     - Metal4, Metal5
   * - 2
     - ``hold9740``, 250.4 at Metal3
     - ``u_part1/clu_data[18]``
     - Metal3, Metal4

Which top gates fail therefore changes with every new route of the
partition. A diode joined on the lowest metals to each output, on one
side of its pin or the other, is the next step.

The top's diodes at partition inputs
------------------------------------

470 of the top's diodes stand on the 476 nets into partition inputs. The
deck was run again on a copy of the streamed top's GDS with those 470
diode cells deleted and their wires left. It read the same three gates at
the same ratios as the full GDS (1,590 s), and so did the same test on
build 2 (1,535 s). On this top's
wires no gate on those nets needs the top's diodes to pass the deck once
the partition has its own. Removing them is a change of the top's flow,
and the top's own router checker and sign-off antenna check have not
read a top without them, so they stay.

Stage times
-----------

Build 3, on the Makefile's 8 threads for routing and 4 elsewhere, beside
another build of the project on the same machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1 (s)
     - antenna-2, build 3 (s)
   * - global route and repair
     - 299
     - 244
   * - detailed route and antenna repair
     - 1,049
     - 954
   * - repair round after routing
     - 1,414
     - 1,126
   * - final database, GDS stream and prefix
     - 55
     - 46
   * - three timing views and the abstract
     - 77
     - 82

Builds 1 and 2 took 53 and 46 minutes from global route to the abstract.
Restreaming the top took 27 s, the merge check 414 s. The strict deck
took 1,773 s on build 1 and 1,523 s on build 2.

Not run
-------

The partition's other sign-off checks (DRC, LVS, IR drop, power and the
function checks) were not run on build 3, and neither was its scan-shift
simulation. The top was not laid out again on the new views, so its
sign-off, flat timing, the boundary check and the top half of ``make
check-targets`` were not run. The streamed top's timing does not see the
partition's new views (mean register arrival +0.010 ns). The top's own
``partition_diode`` comment in ``flow/dht_top/route.tcl`` still says that
the partition's abstract carries no antenna areas, which has not been
true since run route-7. ``make antenna-strict`` fails on three top gates,
so the strict deck is still missed.
