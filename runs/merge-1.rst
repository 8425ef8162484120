merge-1: partition cells in the top's GDS
=========================================

This record covers the GDS steps only. The databases are those of runs
route-6 and top-route-8. Neither level was placed or routed again, and
the partition's views are unchanged.

Metal2 minimum area in the top's DRC
------------------------------------

One of the kit's extra decks read 8 markers in run top-route-8, all inside
the partition copies, two per copy:

.. code-block:: text

   Rule M2.d: 8 error(s)          (top-route-8, extra5.log)
   Rule M2.d: 0 error(s)          (route-6, extra5.log)

The shapes are at partition coordinates (927.26, 896.18) and (875.90,
2.785) um. In the partition's GDS each is a Metal2 wire with a Via1 pad and
a Via2 pad on it, and the merged shape reads 0.1449 and 0.1469 um2 against
the 0.144 um2 minimum. The deck reads the sign-off command's own copy of
the top (``drc/checked.gds``), not the top's GDS itself, and in that copy
each partition copy is a black box. Inside a copy it holds no Metal1 and
none of the partition's cuts, and of the partition's metal it holds only
the shapes that reach near the edge. You can reproduce the markers from the
partition's GDS alone. Keep every flattened Metal2 shape that touches a
band 3.0 to 3.2 um wide inside the partition's boundary, merge them, and
you get exactly these two shapes at 0.133 and 0.135 um2. The Via2 pad of
each stops 3.215 um from the edge, outside the band.

The markers are therefore part of the command's reduced view, not of the
silicon, and the command does not count them (its note reads ``black
boxes, not checked inside: dht_part``). The fix below does not change that
view, and the deck will list the same 8 markers on the next top run.

Cells of the same name
----------------------

The same-name hazard does exist, in another cell. Both DEFs define a via
named ``via3_4_2200_440_1_5_410_410`` with different Metal4 enclosures:

.. code-block:: text

   top:       ... LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
   partition: ... LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 185 50  + ROWCOL 1 5  ;

KLayout names both ``VIA_via3_4_2200_440_1_5_410_410``. The top's stream
(``def2stream.py``) reads the partition's GDS into a layout that already
holds the top's own cell of that name, and KLayout adds the content of a
cell with a known name to that cell. The top's 17,726 via stacks from the
Metal1 rails to the TopMetal1 straps therefore got the partition's Metal4
pad, 2.20 um long instead of 1.84 um. That is 1,850.6 um2 of Metal4 that is
not in the top's database. Nothing failed. The pads lie under the 2.2 um
TopMetal1 straps, DRC passed with them, and the command's comparison of the
GDS with the database counts the database's shapes that are missing from
the GDS (``0 shapes of the database are missing from the GDS``). The same
merge left each of the 44 standard cells that the partition uses, and each
of the 8 via cells that both DEFs make, with its shapes twice.

Fix
---

``final-part`` now streams to ``build/dht_part/stream.gds`` and then runs
``flow/gds_prefix.py``. That script gives the prefix ``dht_part_`` to every
cell that is neither the top cell nor a cell of the kit's GDS files (the
standard cells and the three SRAM macros), and writes
``build/dht_part/final.gds``:

.. code-block:: text

   [flow] 339 kit cells in 4 files
   [flow] renamed 11 cells of dht_part to dht_part_*, kept 299 kit cells

``final-top`` streams to ``build/dht_top/stream.gds`` and then runs
``flow/gds_merge.py``, which reads the partition's signed-off GDS over the
stream once more with KLayout's ``OverwriteCell`` rule. Each cell then holds
the partition's copy once:

.. code-block:: text

   [flow] took the cells of build/dht_part/final.gds once: 522113 shapes before, 518805 after

``strmxor`` finds no difference between the old and the new partition GDS.
Between the old and the new top GDS it finds only the Metal4 strips of the
top's via stacks, two per stack:

.. code-block:: text

   Layer      Output       Differences (hierarchical/flat count)
   50/0       -            35452  / 35452

Check
-----

``make check-merge`` runs ``flow/check_merge.py``. It matches each instance
of ``dht_part`` in the top's GDS to its placement in the top's DEF. It then
XORs the flattened content of each copy against the partition's GDS, placed
as the DEF places it, on every layer that either file uses (KLayout deep
regions, 4 threads), and compares the labels. Every cell that both files
name must be a kit cell, a cell named ``dht_part_*`` or ``dht_part``
itself, with the same shapes (XOR and count per layer), labels and
instances in both files. A missing file, an empty layer list or a
placement that the DEF does not give fails the check. A copy that stands
elsewhere than the DEF places it differs on every layer, so its layers
after the first are not compared. The check takes about 5 minutes and is
part of ``make signoff``.

``make test-check-merge`` shows it failing on three damaged inputs. The
first is a top GDS whose ``dht_part_VIA_Via2_YX`` has lost its Metal2 pad,
which is the case that the markers were first taken for. The second has
``u_part2`` moved 0.5 um east, and the third is a missing file.

.. list-table::
   :header-rows: 1

   * - ``make check-merge``
     - Before (route-6, top-route-8)
     - After
   * - Copies placed as in the DEF
     - 4 of 4
     - 4 of 4
   * - Layers equal per copy, polygons by XOR
     - 32 of 32
     - 32 of 32
   * - Layers equal per copy, labels
     - 30 of 32 (8/25 and 63/0 hold 217,028 and 476 labels too many)
     - 32 of 32
   * - Shared cells with the same content
     - 259 of 311 (52 hold their shapes twice in the top)
     - 311 of 311
   * - Shared cells that are not kit cells and not ``dht_part_*``
     - 11 (the vias)
     - 0
   * - Verdict
     - FAIL, 71 faults
     - pass

The polygon XOR alone did not see the fault, because the doubled shapes
and the union in the top's via cell cover the partition's shapes exactly.
The labels, the shape count per cell and the naming rule are what fail on
the old files. Both columns come from the committed check, run on the old
files kept aside and on the new ones.

What was run and what was not
-----------------------------

The GDS steps ran with ``make final-top PART_VIEW_TARGET=``, which found
every stage of the top up to date and ran only the two GDS steps. The
partition's two GDS steps ran by hand with the recipe's own command lines,
because ``make final-part`` would have run synthesis again (the top's RTL
change in commit 463ba0b alters the content stamp of the partition's
synthesis too). The partition's DRC and LVS then ran on its new GDS, each
with ``signoff run signoff/dht_part.toml --only drc`` (or ``lvs``) ``-j 4``
into a folder of its own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 850 s
   PASS  lvs          12 of 12 items passed, 292 s

The DRC's comparison with the database still reads ``0 cells differ
between the GDS and the database`` with the renamed vias. The full
sign-off of either level did not run on the new GDS files, so the
partition's sign-off report still names the old GDS, and the top's
``levels`` check will need a new partition run first. The top's DRC and
LVS did not run on its new GDS.
