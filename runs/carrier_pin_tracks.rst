Carrier R5 to R6: SRAM pins off the M4 tracks
=============================================

The first detailed route of the partition (R5) was still at 1,851 violations after nine optimization iterations,
most of them M4 spacing, M4 rect-only and M5 end-of-line keep-out markers (we did not map where they lay):

.. code-block:: text

   Viol/Layer          M4     V4     M5     V5     M6
   Metal Spacing      232      0     77      0      0
   Rect Only          148      0      0      0      0
   Short               67     47    128      5      8
   eolKeepOut         278      0    806      0     15

The router also warned on every one of that bank's 210 pins:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_block_fifo.u_bank1.u_macro/wmask_in[9]

The fakeram pins are M4 bars 24 nm tall on a 144 nm pitch, and the M4 tracks run every 48 nm from y = 12 nm. The
bank sat flush with the core's bottom edge at y = 540 nm, so every pin centre lay 12 nm off a track and the router
had to reach each pin off grid. The floorplan now moves each macro by less than one track, away from the core edge,
until its pin centres lie on M4 tracks (the bank went to y = 576 nm, the north bank and the coefficient SRAM
18 nm down). A gap under one row holds no row, so the floorplan check still counts it as flush.

.. list-table::
   :header-rows: 1

   * - Run
     - DRT-0419 warnings
     - Violations
   * - R5
     - 210
     - 8,558 after iteration 0 (a repeat on the same database), 2,049 after iteration 6, 1,851 after iteration 9
   * - R6
     - 0
     - 6,378, 813, 621 and 6 after iterations 0 to 3
