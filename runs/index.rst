Runs
====

One row a run of the flow. WNS and TNS are setup at SS in ``func`` mode, hold is at FF, all in ps, from the
flow's own reports (ideal clocks before the clock tree, propagated after). Overflow is the global router's, DRC the
detailed router's count. Area is standard-cell area in um2, utilization as the plan defines it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Core (um)
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Util.
   * - S1
     - carrier
     - stand-in, 3,095 flops
     - 108.00 x 72.09
     - global place
     - -415.2
     - -327,990
     - 
     - 
     - 
     - 3,770
     - 60.3%
   * - R1a
     - carrier
     - RTL, ``scan_en`` free
     - 108.00 x 72.09
     - global place
     - -744.7
     - -482,032
     - 
     - 
     - 
     - 2,836
     - 48.3%
   * - R1
     - carrier
     - RTL
     - 108.00 x 72.09
     - place
     - +42.0
     - 0
     - +4.7
     - 0
     - 
     - 2,880
     - 48.8%
   * - R2
     - carrier
     - RTL, 21,029 cells
     - 105.30 x 70.47
     - place
     - +50.6
     - 0
     - +4.7
     - 0
     - 
     - 2,882
     - 51.3%
   * - R3
     - carrier
     - as R2
     - 105.30 x 70.47
     - clock tree
     - +9.3
     - 0
     - +5.0
     - 
     - 
     - 2,970
     - 52.5%
   * - R4
     - carrier
     - as R2, hold guard on ``word_grant``
     - 105.30 x 70.47
     - clock tree
     - +42.9
     - 0
     - +5.0
     - 0
     - 
     - 2,970
     - 52.5%
   * - R5a
     - carrier
     - spares, 74 clusters (2.9%)
     - 105.30 x 70.47
     - clock tree
     - +38.8
     - 0
     - +12.0
     - 
     - 
     - 3,097
     - 54.2%
   * - R5b
     - carrier
     - 96 clusters, SRAM leaf copies
     - 105.30 x 70.47
     - detailed route stopped on a removed option
     - +45.3 (grt)
     - 0
     - +12.0
     - 0
     - 
     - 3,137
     - 54.7%
   * - R5c
     - carrier
     - as R5b
     - 105.30 x 70.47
     - detailed route stopped, DRT-0255 at the coefficient SRAM pins
     - +46.0 (grt)
     - 0
     - +12.0
     - 0
     - 
     - 3,137
     - 54.7%
   * - R5
     - carrier
     - SRAM pin edges between strap pairs
     - 105.30 x 70.47
     - detailed route stalled, stopped
     - +0.7 (grt)
     - 0
     - +12.0
     - 0
     - 1,836
     - 3,130
     - 54.6%
   * - R6
     - carrier
     - macros on M4 tracks, setup margin 20 ps
     - 105.30 x 70.47
     - GDS and sign-off
     - +27.1
     - 0
     - +8.6
     - 0
     - 0
     - 3,086
     - 54.6%
   * - R7
     - carrier
     - port buffers chose hold cells
     - 105.30 x 70.47
     - placement, stopped
     - -54.5
     - 
     - 
     - 
     - 
     - 
     - 
   * - R8
     - carrier
     - BUFx2 port buffers
     - 105.30 x 70.47
     - GDS and sign-off
     - +25.6
     - 0
     - +9.4
     - 0
     - 0
     - 3,095.5
     - 54.75%
   * - R9
     - carrier
     - rebuilt from the committed scripts
     - 105.30 x 70.47
     - GDS and sign-off
     - +25.6
     - 0
     - +9.4
     - 0
     - 0
     - 3,095.5
     - 54.75%
   * - R10
     - carrier
     - ``make signoff`` from a clean clone of a47bc6f
     - 105.30 x 70.47
     - GDS and sign-off
     - +29.3
     - 0
     - +8.7
     - 0
     - 0
     - 3,104.8
     - 54.3%
   * - T1
     - top
     - same build, four R10 partitions
     - 174.96 x 350.46
     - GDS and sign-off
     - +73.8
     - 0
     - +13.3
     - 0
     - 0
     - 924.4
     - 52.7%

From R10 on, WNS, TNS and hold are sign-off's (extracted, 5% OCV), and area is the standard-cell area that
``flow/check/spares_check.tcl`` counts (taps, ties and spares included).

Records of the runs that decided something: :doc:`make_signoff`, :doc:`carrier_scan_enable`, :doc:`carrier_outline`,
:doc:`carrier_grant_hold`,
:doc:`carrier_pin_tracks`.
