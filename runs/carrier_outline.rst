Carrier R1 to R2: outline from the first synthesis
==================================================

R1 placed the partition on the plan's first outline of 108.00 x 72.09 um. Global placement left about 40 x 20 um in
the south-west empty and global routing used under 20% of the resources, at 48.8% utilization against the 54%
target.

The first synthesis gave 21,029 cells and 3,577 um2. At placement the standard cells, taps and ties take 2,882 um2
and the macros 923 um2. We expect about 205 um2 more by the end of the flow: 25 for the clock tree, 60 for hold
buffers after it, 90 for spares at 3% and 30 for repair after routing. That is about 4,008 um2, which needs
7,422 um2 of core at 54%. The core is now 1,950 sites by 261 rows, 105.30 x 70.47 um (1.49:1).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Util. at place
     - WNS (ps)
     - M2 use
   * - R1
     - 108.00 x 72.09
     - 48.8%
     - +42.0
     - 19.7% (all layers)
   * - R2
     - 105.30 x 70.47
     - 51.3%
     - +50.6
     - 38.3%

Utilization reaches 52.5% after the clock tree. Spares and routing repair are still to come, so 54% is not yet
measured.
