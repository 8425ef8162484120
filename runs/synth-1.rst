synth-1: first synthesis at full size
=====================================

The whole RTL was synthesized at both levels with Yosys and the flow's ABC
delay script against the slow Liberty, at the window depth's default of 16
crossings. The working tree was commit 2a935f1 with the back end's later
edits.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cells without buffers
     - Flops
     - Area (um2)
   * - ``dht_part``
     - 11,287
     - 10,585
     - 3,690
     - 249,360 (688,058 with the four SRAMs)
   * - ``dht_top``, own logic
     - 15,727
     - 14,471
     - 3,852
     - 293,986

The front end alone (hit input, walk correction and window) was also
synthesized at both ends of the allowed depth. It has 7,258 cells at 16
crossings and 5,663 at 12, so each crossing of depth costs about 400 cells
and the partition would have about 9,700 cells at depth 12.

Window depth
------------

The partition's estimate was 16,000 cells. Every depth from 12 to 16 gives
fewer, and 16 comes nearest, so ``WINDOW_DEPTH`` stays at its default of 16.
The plan counted about 4,300 flops, and the partition has 3,690. No logic
was added to reach a size.

The top's own logic is close to its estimate of 15,000 cells. Of its flops,
about 1,700 are in the trigger path and about 1,300 in the lane readout
FIFOs.
