flat-ref-1: flat port budgets against the top's own registers
==============================================================

This run repeats flat timing in mode ``func`` at the fast corner on the
final databases of the clean build of run release-1 (commit ecba749), with
the flat check of commit 11ea35f. Nothing in the layout changed.

Cause
-----

The top's constraints give each port budget against the register nearest
the mean clock arrival (``at_mean_arrival`` of the sign-off command's SDC
helper). In the sign-off command's run at the top each partition copy is a
Liberty model, and its clock figures count only the top's own registers,
so that mean is the top's. Flat timing read the same constraints on the
flat netlist, where the copies' 14,776 register pins joined the mean. The
reference then became a partition flop, ``u_part1/.../slot_data[11]``, at
1.386 ns at the fast corner, 0.244 ns before ``u_cmd.word[12]``'s clock,
because the copies' trees are buffers and the top's trunk holds delay
cells, which scale differently between corners. Every port path was flat
timed from an edge that neither the sign-off run nor the views use, and
``cmd_data[12]`` failed hold by 0.038 ns.

Fix
---

Flat timing now reads a copy of the constraints in which the helper is
followed by ``flow/flat_reference.tcl``. That file leaves register pins
under ``u_part0`` to ``u_part3`` out of the helper's list of registers, so
the mean and the reference come from the top's own registers. The check
names each clock's reference and fails if one lies in a partition, if no
partition pin was left out, or if the constraints source the helper other
than once (``make test-flat-timing`` shows the last on a copy that sources
it twice).

.. code-block:: text

   [flat] pass port budgets of clk_core count from u_fifo1.g_entry[0].stored[21]$_DFF_P_/CLK, 14776 partition register pins left out of the mean
   [flat] pass port budgets of clk_link count from u_trigger.u_link.link_armed$_DFF_PN0_/CLK, 14776 partition register pins left out of the mean
   [flat] worst hold in clk_core: u_cmd.word[12]$_DFF_P_/D (sg13g2_sdfrbpq_1) 1.5620 1.5740 0.0120 (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - func/fast on the release-1 layout
     - before
     - after
   * - ``clk_core`` reference register
     - ``u_part1/.../slot_data[11]``
     - ``u_fifo1.g_entry[0].stored[21]``
   * - Hold WNS, TNS (ns)
     - -0.038, -0.049
     - +0.012, 0
   * - Setup WNS (ns)
     - +2.352
     - +2.352

Not run
-------

Only func/fast was run again here. The sign-off command's own sessions pick
their reference per mode and corner among the same registers, and the
register it picks differs from this one (for example
``u_lane2.part_cfg_data[5]``), as each is nearest the mean at its own
corner. The flat check's margin on ``u_cmd.word[12]`` is 12 ps, and the fix
stage still repairs hold on the models' reference only.
