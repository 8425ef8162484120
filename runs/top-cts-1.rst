top-cts-1: first clock tree and global route of the top
=======================================================

The top went from its placed database (run place-3) through a clock tree and
global routing, on the partition's placed views from before the partition's
own tree (commit 24640b6). Every figure here is an estimate for that reason.

The stock tree builder gave the top's registers 3.4 to 8.6 ns of insertion
delay, so the stage builds the ``clk_core`` trunk itself: two trunks along
the middle of the band, one for the four partition clock pins and one for
the registers, with a tap every 350 um and delay cells that line the
partitions' flops (pin arrival plus the view's 2.313 ns of latency) up with
the register mean. ``clk_link`` has a local tree at the centre.

.. list-table::
   :header-rows: 1

   * - Clock (slow corner)
     - Registers
     - Insertion mean (ns)
     - Range (ns)
     - Skew (ns)
   * - ``clk_core``
     - 4,045
     - 4.482
     - 3.907 to 4.706
     - 0.798
   * - ``clk_link``
     - 57
     - 0.857
     - 0.841 to 0.900
     - 0.059

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS / TNS (ns)
     - Overflow
   * - tree, before repair
     - -0.698 / -9.58
     - -0.382 / -52.4
     -
   * - tree, after repair (477 hold buffers)
     - -0.522 / -20.10
     - +0.017 / 0
     -
   * - global route, before repair
     - -3.033 / -236.7
     - -0.055 / -1.058
     - 2,426

The repair after global routing printed nothing for 18 minutes and was
stopped, so the stage ends without a database.

The overflow lies in the band at x = 2,250 to 2,750 um, where the lane 0
and lane 1 buses reach the trigger window, and at x = 4,250 to 4,880 um,
and 693 of it is band wiring pushed over the partitions. Only Metal3 and
Metal5 run east to west in the band. The worst path at global route runs
from the vertex limit registers at the centre to lane 2's vertex test,
about 2 mm away with no register between, at -3.03 ns. A registered copy
of the limits in each lane is the fix that follows, an RTL change.

Open from this run:

- The partition's abstract blocks Metal1 to Metal5 over its whole area,
  north pins included, so the top cannot be detail-routed
  (``DRT-0073 No access point``).
- The partition's views declare 2.313 ns of insertion delay but leave it out
  of their arcs. The stage writes run-time copies of the views with the
  latency folded in and times against those. Sign-off reads the original
  views, and the fold must come out once views are written from the
  partition after its tree.
- Gated branches of the tree are not balanced against ungated ones, which
  gives most of the 0.8 ns of skew.
