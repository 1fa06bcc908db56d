Carrier R1a: scan enable left free in repair
============================================

The first placement of the real RTL left ``scan_en`` free in the flow's constraints, so that shift paths would get
hold repair. Repair then treated ``scan_en`` as a timed data input and built a chain of 26 buffers on it, 1.6 ns
long, and global placement ended at -744.7 ps WNS (TNS -482,032 ps).

``scan_en`` is constant in both sign-off modes, so we now time the ``func`` SDC as written, with ``scan_en`` held at
0 by case analysis. The case analysis is lifted only while ``repair_design`` runs, so the net still gets buffered
for slew and fanout. SI pins stay timed for hold in ``func`` mode, which we checked in OpenSTA.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
   * - R1a
     - global place
     - -744.7
     - -482,032
   * - R1
     - place
     - +42.0
     - 0
