model-3: the partition models' hold at the boundary, traced on release 1.1
==========================================================================

Release 1.1 (run release-3) failed ``make boundary-timing`` on 5 hold
figures, 12.0 to 25.7 ps better in the partition's Liberty views than in
flat timing, against the limit of 10 ps. Release 1.0 had read the same
pins within 4.1 and 2.1 ps. This run traces the cause on release-3's own
top databases with scratch scripts (the check's own set-up, followed by
``report_checks``, ``report_dcalc`` and ``report_net``; not kept), fixes
the views (commit e4a95f0), and runs the check again on release-3's top
with the new views. The partition's layout is release-3's, unchanged, so
only its three views were written again.

The path
--------

``u_part1/rst_core_n``, func mode, slow corner, hold. The model checks at
the pin; flat timing at the first register behind it. Both views take the
same launch (``u_lane1.release_partition``) and the same top driver, an
``sg13g2_o21ai_1`` (``_26937_``) on net ``u_lane1.part_rst_n``:

.. code-block:: text

   model:  0.0156  0.1408  0.2892  4.3496 ^ u_part1/rst_core_n (dht_part)
   flat:   0.0137  0.1274  0.2685  4.3277 ^ _26937_/Y (sg13g2_o21ai_1)
           (columns: cap pF, slew ns, delay ns, time ns)

The top driver is 20.7 ps slower in the model. The rest of the
difference lies in the partition's check value against the flat clock and
data paths inside the copy (the model's hold margin of 0.6663 ns against
0.6595 ns worked out from the flat path, and the clock pin's arrival).

The capacitance
---------------

``report_dcalc -min`` on the driver's arc, the same session set-up:

.. code-block:: text

   model: Pi model C2=0.00021 Rpi=0.07790 C1=0.01543, Ceff=0.01552  Delay = 0.30438
   flat:  Pi model C2=0.00075 Rpi=0.09980 C1=0.01297, Ceff=0.01366  Delay = 0.28259

``report_net rst_core_n`` inside the routed partition, slow corner:

.. code-block:: text

   Pin capacitance: 0.0021373-0.0041241
   Wire capacitance: 0.0048854
   Total capacitance: 0.0070228-0.0090095
   Load pins
    input94/A input (sg13g2_buf_1) 0.0019150-0.0022899
    pin_diode_94/A input (sg13g2_antennanp) 0.0002223-0.0018915

The view gave the pin ``capacitance : 0.0090``, the largest total. The
diode beside each input, added in run antenna-2, has a capacitance range
of 0.22 to 1.89 fF in the kit's Liberty (``rise_capacitance_range`` and
``fall_capacitance_range``). Flat timing uses the smallest value in hold
analysis; the lumped view used the largest in both analyses. On a weak
top driver 2 fF is about 20 ps. This is why release 1.0, without the
partition's input diodes, read the pin within 4.1 ps.

The fix
-------

``flow/dht_part/abstract.tcl`` now gives every input of each view
``rise_capacitance_range`` and ``fall_capacitance_range`` from the net's
smallest total to the model's own value, from ``report_net`` on the
extracted wires. It stops if the model's value differs from the net's
largest total by more than 0.2 fF; the largest difference was 0.05 fF,
the model's rounding. The clock pin keeps its effective load. The
largest range is at ``test_mode`` (14.8 fF), a static pin; every other
input's is 2.0 fF or less. The early views of the placed partition pass
the same step (``make abstract-part PART_VIEWS=placed``).

Before and after
----------------

``make boundary-timing`` on release-3's top (``final.v`` and its SPEF),
with release-3's views and then with the new views. Largest optimism of
the model over flat, in ps (limit 10):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Input hold, before
     - Input hold, after
     - Output hold, before
     - Output hold, after
     - Setup, after (input, output)
   * - func, slow
     - 25.7 (``u_part1/rst_core_n``)
     - 3.1 (``u_part2/scan_in[0]``)
     - 12.0 (``u_part1/scan_out[0]``)
     - 7.8 (``u_part0/rd_data[23]``)
     - 5.9, 4.5
   * - func, fast
     - 13.4 (``u_part2/rst_core_n``)
     - 5.2 (``u_part2/scan_in[6]``)
     - 8.4 (``u_part1/scan_out[6]``)
     - 5.2 (``u_part1/scan_out[6]``)
     - 3.3, 4.4
   * - shift, slow
     - 16.8 (``u_part0/scan_in[6]``)
     - 3.1 (``u_part2/scan_in[0]``)
     - 12.0 (``u_part1/scan_out[0]``)
     - 7.8 (``u_part0/rd_data[23]``)
     - 5.9, 4.4
   * - shift, fast
     - 8.5 (``u_part0/scan_in[0]``)
     - 5.2 (``u_part2/scan_in[6]``)
     - 8.4 (``u_part1/scan_out[6]``)
     - 5.2 (``u_part1/scan_out[6]``)
     - 3.3, 4.4

The setup figures did not change, since the largest capacitance is kept.
The five pins that failed now read:

.. code-block:: text

   pin                   mode,corner  before (ps)  after (ps)
   u_part1/rst_core_n    func slow        25.7        -0.1
   u_part2/rst_core_n    func slow        22.5        -1.5
   u_part2/rst_core_n    func fast        13.4         2.7
   u_part1/scan_out[0]   func slow        12.0         3.1
   u_part0/scan_in[6]    shift slow       16.8         2.3

The output figure of ``u_part1/scan_out[0]`` moved too, because its path
ends at ``u_part2/scan_in[0]``, whose capacitance the output's table
reads. The most pessimistic figures (the model worse than flat) are
4.5 ps in hold (``u_part0/xing_num[5]``, slow) and 8.2 ps in setup
(``u_part0/rd_data[23]``, slow), against 3.5 and 8.2 ps before.

.. code-block:: text

   [boundary] boundary timing passed, no path more than 10 ps optimistic in the model

Release-3's top was laid out and repaired against the old views, so this
run shows the models, not a release. The top is laid out again on the new
views in run release-4.
