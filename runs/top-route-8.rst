top-route-8: load buffers and hold delays in the fix stage
==========================================================

This run takes the repair round of run top-route-7 (commit 463ba0b,
unchanged up to ``build/dht_top/eco.odb``) through a fix stage with two more
steps (commit c4f797a):

- A flop near its capacitance limit, which has no size above 2, gets a
  ``sg13g2_buf_8`` beside it that takes all its loads. This answers the
  configuration register that sign-off read at 600.2 fF against 600 in run
  top-route-7.
- A ``sg13g2_dlygate4sd1_1`` goes ahead of every endpoint under 0.06 ns of
  fast-corner hold slack that has 0.8 ns of setup slack or more. Flat
  timing had read the path from ``u_part1``'s ``clu_data[16]`` register to
  lane 1 0.026 ns worse than the flow, which times the partitions by their
  views.

.. code-block:: text

   [flow] fix: 39 of 78 drivers near their capacitance or slew limit sized up
   [flow] fix: 38 flops near their capacitance limit buffered
   [flow] fix: 7 repeaters beside far loads
   [flow] fix: 36 hold delays
   [flow] fix: 81 cells added, wires of 177 nets taken off
   [flow] fix slow setup: worst slack 0.172 ns, TNS 0.000 ns
   [flow] fix fast hold: worst slack 0.055 ns, TNS 0.000 ns
   [flow] fix: 0 router markers, see build/dht_top/fix_drc.rpt

The fix stage took 15 minutes. Its timing report between the edits and
the new routing read -6.347 ns of setup, with the edited nets still on the
repair round's extracted wires. The cause was not traced. Once routed and
extracted, setup was +0.172 ns, and sign-off agrees (below).

Own checks on this GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-7
     - top-route-8
   * - ``make flat-timing``, setup at func/slow
     - +0.224 ns
     - +0.172 ns
   * - ``make flat-timing``, hold at func/fast
     - -0.001 ns (failed)
     - +0.018 ns
   * - ``make scan-sim-top``
     - 8 chains pass
     - 8 chains pass (2,536 to 2,542 elements)

Full sign-off run on this GDS (``signoff run signoff/dht_top.toml -j 12
--record``, 96 minutes, DRC 5,303 s of it), with ``signoff/pending``
emptied first:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        39 of 39 items passed, 76 s
   PASS  clocks       16 of 16 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 749 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  lvs          10 of 10 items passed, 939 s
   PASS  drc          3 of 3 items passed, 5303 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dht_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-route-5
     - top-route-8
   * - Setup, slow (ns)
     - +0.352
     - +0.308
   * - Hold, fast (ns)
     - +0.053
     - +0.084
   * - Worst capacitance (fF, limit 300 or 600)
     - 347 (16 over)
     - 278.5
   * - Worst slew (ns, limit 2.507)
     - 2.83 (3 over)
     - 2.449
   * - Routing shorts, LVS
     - 11, 2 shorts
     - pass
   * - DRC markers
     - 4,814
     - 0
   * - Port-register skew, clk_core (ns)
     - 0.117
     - 0.074
   * - Power (mW)
     - 142
     - 141.7
   * - Static IR drop, worst rail
     - 0.041%
     - 0.036%

The Metal4 keep-outs at the straps cleared M4.b, the wider row gaps at the
partitions cleared NW.b1, NBL.c and NBL.d, and the pins kept off the strap
places cleared the shorts and M2.b. Equivalence and the RTL comparison
pass with the scan links declared in the RTL. ``make check-targets``
passed every target on route-6 and this run, with the top's clk_core
registers spread over 0.666 ns (every one within 0.35 ns of the 3.627 ns
mean) and 0.190% of IR drop across the levels on VSS.

Not judged here: one of the DRC decks listed 8 Metal2 shapes under the
minimum area inside the partition copies (M2.d, 0.133 um2), which the
command leaves to the partition's own run, where the same shapes pass. Metal
density is not checked, and neither level has metal fill.
