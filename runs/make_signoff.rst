``make signoff`` from a clean clone, commits a47bc6f and 9a179c2
================================================================

What was run
------------

A fresh clone of commit ``a47bc6f`` with an empty ``build/``, then ``make signoff THREADS=8``. It ran from
14:28 to about 16:00 on a 15-core machine: both levels from synthesis to GDS, the partition's views one corner a
session, the B1 patches, the B1 netlists, both ECOs on the routed A0 databases with their GDS and views, then
``signoff run`` on the four configurations and ``make own-checks``. Other sign-off runs were started beside it
from a second checkout on the same ``build/`` folder, as noted below.

Flow figures of the build
-------------------------

========================  =====================  =====================
Figure                    ``iqp_carrier``        ``iqp_top``
========================  =====================  =====================
core                      105.30 x 70.47 um      174.96 x 350.46 um
synthesised cells         20,813                 2,745
placed cells              22,329                 5,408
cell area                 3,060.4 um2            712.3 um2
utilization (plan)        54.3%                  52.7%
setup after the tree      +21.8 ps (SS)          +66.7 ps (SS)
hold after the tree       +12.0 ps (FF)          +35.4 ps (FF)
setup at global route     +20.4 ps (SS)          +61.2 ps (SS)
spares                    96 flops, 880 gates    83 flops, 732 gates
========================  =====================  =====================

The top's spares include five focus clusters beside ``TOP_CTRL`` and the ``slot_sel`` registers for the B1 mute,
and the mute ECO took all of its 25 cells from them (``build/iqp_top-b1/reports/b1_mute_spares.tsv``).

Sign-off runs inside ``make signoff``
-------------------------------------

These used the configurations of ``a47bc6f``.

- ``iqp_carrier``: SIGNOFF PASS, 29 passed.
- ``iqp_top``: refused (SIGNOFF ERROR), because a ``--record`` run of the same configuration, started from the
  second checkout, held ``build/signoff/iqp_top``. An earlier whole run of the same database from that checkout
  failed only gatesim (the stale pending row, nothing else), crossings (the seven output FIFO synchronizer inputs,
  then unlisted) and record (no row yet).
- ``iqp_carrier-b1``: FAIL on record alone (no row yet); 29 checks passed.
- ``iqp_top-b1``: FAIL on crossings (the same seven, unlisted in that configuration), levels (the B1 partition's
  run had failed on record) and record; 28 checks passed.
- ``make own-checks``: every check passed (floorplan and scan at both levels, spare share and reach, SLVT share,
  scan shift through 4 and 21 chains, four-state start at both levels, flat timing at SS, TT and FF in both modes).

Runs on the same build afterwards
---------------------------------

With the crossings named by the nets that the final netlist gives the synchronizer inputs, the pending list empty,
and no stage rebuilt, each configuration was run with ``--record``, one at a time where one reads another's
report: ``iqp_carrier-b1`` and ``iqp_top`` side by side, then ``iqp_top-b1``, then ``iqp_carrier``. All four gave
SIGNOFF PASS, and their figures are the rows of ``signoff.csv``.

Flat timing over both levels (``make top-flat``, part of ``own-checks``)
------------------------------------------------------------------------

::

  PASS  setup                  func SS: WNS 30.0 ps, TNS 0.0 ps
  PASS  hold                   func SS: WNS 24.9 ps, TNS 0.0 ps
  PASS  insertion_core_clk     func SS: 469.5 ps at u_car1/u_compressor.slot[8].pair[19]$_DFF_P_/CLK over 10976 pins, limit 595 ps
  PASS  skew_core_clk          func SS: 71.2 ps from spare_11_10_flop/CLK to u_car1/u_compressor.slot[8].pair[19]$_DFF_P_/CLK, limit 100 ps (121.5 ps late to early)
  PASS  insertion_phy_clk      func SS: 109.0 ps at u_out_fifo.g_memory[1].u_memory.u_macro/rclk over 153 pins, limit 350 ps
  PASS  hold                   func FF: WNS 9.5 ps, TNS 0.0 ps
  PASS  insertion_core_clk     func FF: 304.5 ps at u_car1/u_fir_mac.product_i_sum[78]$_DFF_P_/CLK over 10976 pins, limit 595 ps
  PASS  skew_core_clk          func FF: 64.1 ps from spare_0_16_flop/CLK to u_car1/u_fir_mac.product_i_sum[78]$_DFF_P_/CLK, limit 100 ps (92.0 ps late to early)

The skew that the script judges is the spread of the latest arrivals at one corner. Counted from the latest late
arrival to the earliest early one it is 121.5 ps at SS, over 100 ps; the 5% OCV that makes the difference is in
the setup and hold analysis, which passes.

B1 ECO reports (``build/iqp_*-b1/reports/``)
--------------------------------------------

::

  saturation: gates used: 12, nets routed again: 50, detailed route: 0 violations
  after, saturation detect: setup 611.4 ps (SS), hold 44.5 ps (FF)
  after, block: setup WNS 28.1 ps, TNS 0.0 ps (SS), hold WNS 8.6 ps (FF)

  mute: gates used: 25 (4 flops), nets routed again: 40, detailed route: 0 violations
  after, mute: setup 537.0 ps (SS), hold 24.3 ps (FF)
  after, grant loop: setup 216.8 ps (SS), hold 76.9 ps (FF)   (before: the same)
  after, block: setup WNS 74.4 ps, TNS 0.0 ps (SS), hold WNS 10.2 ps (FF)

Second ``make signoff`` on the same build, commit 9a179c2
---------------------------------------------------------

The same clone, pulled to ``9a179c2`` (configurations, pending list, ``signoff.csv`` rows, the ``b1-spares``
target in ``own-checks``, documents), ran ``make signoff THREADS=8`` again from 16:23 to 17:01. Every stage's input
hash was unchanged, so no stage ran again, and make exited 0:

::

  SIGNOFF PASS iqp_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqp_carrier-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS iqp_top-b1: 31 passed; not applicable: antenna, rebuilt, faults
  FLOORPLAN CHECK PASSED (both levels); SPARES CHECK PASSED (A0 and B1, both levels: 0, 0, 12 and 25 spares used)
  vt_share 0.0% and 0.1% SLVT; scan shift 4 and 21 chains pass; XCHECK PASS at both levels
  flat timing: every setup, hold, insertion and skew item passes at SS, TT and FF in func and shift
