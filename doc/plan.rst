Implementation plan
===================

The IQ packer is built in ASAP7 as two levels. The carrier partition ``iqp_carrier`` is hardened once and placed four
times, and the top ``iqp_top`` holds the four partitions, the slot arbiter, the framer and the output FIFO. The
functional behaviour at the ports is specified in :doc:`interface`. This document covers what the implementation
adds to it: the units, memories and clocks, the floorplans, and the budgets that the constraints and the layout are
held to.

Units
-----

Carrier partition, west to east:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - stream input
     - ``stream_in``
     - registered AXI4-Stream slice, splits samples from configuration words
   * - configuration
     - ``carrier_config``
     - packet parser, partition registers, coefficient writes, forwarding of top writes, sticky flags
   * - resampler
     - ``resampler``
     - phase accumulator, 16-entry sample history in flops (clock gated)
   * - FIR
     - ``fir_mac``
     - TAPS/4 lanes of two 16x16 multipliers, carry-save and final add stages, rounding and saturation, coefficient SRAM
   * - compressor
     - ``compressor``
     - 32-bit input register, double-buffered block store (clock gated), exponent and mantissas
   * - packer
     - ``packer``
     - block header and seven words, written as four FIFO entries
   * - block FIFO
     - ``block_fifo``
     - two 1R1W SRAMs of 128 x 64 bits, committed-block count, four-word prefetch queue

The module for the configuration unit is called ``carrier_config`` because ``config`` is a reserved word in
SystemVerilog.

Top, from the partitions to the PHY:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - configuration arbiter
     - ``cfg_arbiter``
     - round-robin over the four partitions' forwarded writes, top registers
   * - slot schedule
     - ``slot_schedule``
     - 256 x 32 single-port SRAM holding two banks, walk and shadow-bank writes
   * - slot arbiter
     - ``slot_arbiter``
     - ``slot_sel`` register, grants, fill, word offsets
   * - framer
     - ``framer``
     - header, frame count, CRC-32
   * - output FIFO
     - ``out_fifo``
     - two two-clock SRAMs of 128 x 64 bits side by side, Gray frame counts across the clocks
   * - PHY output
     - ``phy_out``
     - output flops of ``phy_data``, ``phy_valid`` and ``phy_sof``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Use
   * - coefficient memory
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 4 (one a partition)
     - 32 phases x 16 coefficients, four a word
   * - block FIFO
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 8 (two a partition)
     - 64 blocks of four entries
   * - slot schedule
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1
     - two banks of 256 entries
   * - output FIFO
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - two frames of 64 entries of 128 bits

Every SRAM sits behind a wrapper in ``rtl/lib``, as do the clock gates (``ICGx1``) and the synchronizers. The
fakeram views are typical only, so their timing carries a 10% derate and every figure that rests on them is an
estimate.

Clocks and resets
-----------------

``core_clk`` runs at 943.4 ps and ``phy_clk`` at 2.857 ns. They are asynchronous. Only the output FIFO crosses
between them, with 2-bit Gray frame counts through two-flop synchronizers and data that is read only after its
frame has been published. Each reset is asserted asynchronously and released through a synchronizer in its own
domain. The core reset then passes through a register at the top and a second one inside each partition, so the
partition sees a synchronous ``rst_n``.

Output FIFO across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds two frame slots of 64 entries, and address bit 6 picks the slot. The write side writes frame n into
slot n mod 2 and publishes it by stepping a 2-bit Gray count (00, 01, 11, 10) in the same edge that writes the last
entry. The read side reads a frame whenever that count is ahead of its own, and steps its own count after the
frame's last entry. The write side starts a frame only when a slot is free, and otherwise drops the frame whole.
Every signal below leaves a flop and crosses through its own two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``write_gray[1:0]``
     - core to phy
     - frames published
   * - ``write_up``
     - core to phy
     - the write side offers the link, so its count is valid
   * - ``read_gray[1:0]``
     - phy to core
     - frames read
   * - ``read_up``
     - phy to core
     - the read side is linked, 0 when idle
   * - ``read_reset``
     - phy to core
     - set by a phy reset, cleared once ``write_up`` has been seen low

The write side is down after a core reset or once it sees ``read_reset``, and then drops the frame that it is
writing. While down and seeing ``read_up`` low, it steps ``write_gray`` back to 00 one bit at a time. It raises
``write_up`` when it sees ``read_up`` and ``read_reset`` low with its count at 00, and counts as linked once it sees
``read_up`` high. The walk starts no frame after a core reset until the link is up.

The read side waits after a phy reset until it sees ``write_up`` low, then idles. It links when it sees ``write_up``
high with its own count at 00, and reads slot (read count mod 2) as 64 entries on consecutive cycles. When
``write_up`` falls it finishes the frame that it is reading, starts no other, steps its count back to 00 and drops
``read_up``, which is its report that it is idle.

This is safe for any interleaving of the two resets:

- Both counts move only by a Gray step, or by the rule next = {g1 & g0, 0}, which also runs in reset and takes any
  start value to 00 one bit per edge. No count ever changes two bits at once.
- A count returns to 00 only while the other side ignores it. The read side looks at ``write_gray`` only while
  linked and seeing ``write_up`` high, and the write side steps ``write_gray`` only after seeing ``read_up`` low.
  The same holds the other way.
- ``write_up`` rises at least one ``core_clk`` cycle after ``write_gray`` reaches 00, and the read side starts
  reading at least one ``phy_clk`` cycle after it links. That tolerates about 3.8 ns of skew between the crossing
  paths, which the constraints bound to one ``core_clk`` period.
- The last entry is written in the edge that steps ``write_gray``, and read two or more ``phy_clk`` edges later. A
  slot is rewritten only after the new ``read_gray`` has been seen.
- Every level is held until the other side has acknowledged it, so the handshake completes for a reset of any
  length and does not rely on the 100 ns minimum.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements allow 595 ps from the ``core_clk`` pin to any flop or SRAM clock pin, with 100 ps of skew over
both levels, because the DFE and the PHY adapter balance their trees to that figure.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS (ps)
   * - block pin to partition clock pins (west-edge entry, spine in the gap east of the column)
     - 250
   * - partition clock pin to its flops and SRAMs
     - 280
   * - margin
     - 65
   * - total
     - 595

The top's own registers are balanced to the partitions' latency. ``phy_clk`` clocks only the FIFO read side and
``phy_out`` and is held to 350 ps. SRAM clock pins are taken off the macro tree and hung on the register tree, so
that an SRAM is clocked with the flops around it. Each SRAM clock pin gets its own copy of the nearest register leaf
buffer, because a 25 fF pin hung straight on a leaf took that leaf's slew to 127 ps at SS.

In the partition's final database (run R10) sign-off reads a latency of 233.1 ps at SS and 135.8 ps at FF, inside the
280 ps slice, and 22.6 ps of skew. Flat over both levels (``make top-flat``, run R10) the core_clk pins see at most
469.5 ps at SS with 71.2 ps between the latest arrivals, and phy_clk at most 109.0 ps.

Grant loop
----------

``word_ready`` leaves a partition flop, the top turns it and ``slot_sel`` into ``grant``, and ``grant`` lands on the
same partition's flops in the same cycle. At SS with 5% OCV the cycle is shared as follows.

.. list-table::
   :header-rows: 1

   * - Slice
     - Budget (ps)
   * - partition launch, flop clock pin to ``word_ready`` pin
     - 150
   * - top, ``word_ready`` pin to ``word_grant`` pin, up to 2 x 150 um of wire
     - 250
   * - partition capture, ``word_grant`` pin to at most 64 flops
     - 350
   * - setup uncertainty
     - 28
   * - clock skew inside the partition and routing detours
     - 165
   * - total
     - 943

The partition's constraints turn the first and third rows into port delays on ``word_ready`` and ``word_grant``.
The B1 mute gates the D input of ``slot_sel``, which is a register-to-register path off the loop, so B1 adds nothing
here.

Floorplans
----------

Utilization counts standard cells (taps, ties and spares included, filler and decap not) plus macros and
partitions, over the core area, at the end of the flow.

Partition
~~~~~~~~~

The plan started from 27,000 cells at about 0.12 um2 each after scan, tree and repair (3,300 um2) and the three
macros' 923 um2, which at 54% needs 7,820 um2, about 108 x 72 um at 1.5:1. The first synthesis gave 21,029 cells at
TAPS = 16. At placement the standard cells, taps and ties take 2,882 um2, and we allow 205 um2 more for the clock
tree (25), hold buffers (60), spares at 3% (90) and repair after routing (30). That is 4,008 um2 with the macros,
which needs 7,422 um2 at 54%. The core is 1,950 sites by 261 rows, 105.30 x 70.47 um (1.49:1), and the die adds
0.54 um on every side, 106.38 x 71.55 um.

TAPS stays at 16. At 12 taps the FIR loses a quarter of its lanes and the partition moves further from the planned
27,000 cells, not nearer. In separate syntheses of the units, the resampler and FIR take about 15,100 cells, the
compressor about 3,800, the block FIFO 930, the packer 500 and the stream input and configuration 350. The plan's
27,000 cells also counted scan, tree and repair, which add about 1,000 cells here (21,861 instances after placement),
so the partition is about a fifth smaller than planned, and the plan's size is corrected to about 22,000 cells.

The stream and configuration logic sit in the west third, the sample history and multiply array in the middle, and
the compressor, packer and block FIFO in the east third. The coefficient SRAM is flush with the north edge above the
array. The two block-FIFO macros are flush with the north and south edges, inset 15 um from the east edge, and the
prefetch queue, grant logic and east pins take that 15 um strip. Stream and scan pins are on the west edge. The
word, configuration, status, reset and clock pins are on the east edge, the clock at mid-height. A macro is flush
with a core edge or at least 14 um from it, because a shorter row gets no tap.

Top
~~~

The plan started from four partitions of about 109 x 73 um, 913 um2 of macros and 1,400 um2 of the top's own
cells, about 65,700 um2 at 52% or 181 x 362 um. The top's own logic synthesized to 2,745 cells (373 um2), because
its datapath is one 32-bit word a cycle, and the partition came out at 106.38 x 71.55 um. The column of four
partitions with three 11.87 um channels is 321.84 um tall, and a macro must be flush with the core edge or at least
14 um from it, so the height is set by the column: the core is 174.96 x 350.46 um (3,240 sites by 1,298 rows). West
to east there is a 14.96 um strip for the port buffers, the partition column, a 7 um gap for the clock spine and a
46.6 um east region, narrowed from 50 um so that the top lands at 52.5% with the partitions counted as macros. The slot arbiter sits at mid-height against the column with the schedule SRAM beside it, the
framer and FIFO write side east of them, the two FIFO macros next to the east edge, and ``phy_out`` between them and
the ``phy_`` pins. ``carK_`` pins and the scan pins of chains 4K to 4K+3 are on the west edge opposite ``u_carK``'s
stream pins.

Layers: the partitions route M1 to M6 with their supply pins on M6, and the top routes to M7.

Power
-----

The requirements allow 3% of static IR drop per rail for the whole block. The drops of the two levels add, so the
limit is split 1.5% to the partition and 1.5% to the top. The partition grid has M1 and M2 rails and M5 and M6
straps, with its supply pins on M6. The top has its own rails and M5 and M6 straps in its area, and M7 straps over
the whole die that join the partitions' M6 pins. The M7 straps are the block's supply pins. Each single-port SRAM is
counted at 3 mW and each two-clock SRAM at 4 mW.

Scan
----

Registers are muxed-D scan flops (``SDFHx1``), so no functional register has an asynchronous reset. Only the reset
synchronizers do, and they are not scanned. Each partition has four chains and the top four ``core_clk`` chains and
one ``phy_clk`` chain, stitched by placement inside one clock domain, so no lockup latch is needed. ``SDFHx1`` has
only an inverting output, so every chain inverts at each flop. Clock gates take ``scan_en`` on their test enable.

Spare cells
-----------

A spare cluster is one ``SDFHx1`` and nine gates (NAND2, NOR2, AOI22, OAI22, INV, AND2, two NOR4 and a NAND4),
with their inputs tied low through a tie cell, and takes about 1.2 um2. At least 3% of the standard-cell area must
be spare, and every logic cell needs a spare flop and four spare gates within 20 um. In the partition we place the
clusters on a grid of 8.78 x 8.81 um, 96 of them, and a grid point that falls in a macro keep-out moves just outside
it. Any cell is then within about 6 um of a cluster in each direction. For B1 we add two groups of eight gates (four
NOR4, a NAND4, two NOR2 and an INV) at the centre of each half of the compressor's input register. The gates are
``dont_touch`` so that repair leaves them alone, and the flops are not, because the tree builder stops on a
``dont_touch`` sink. Spares are placed after global placement and before the chains are stitched and the tree is
built, so every spare flop is on a scan chain and a clock leaf.

The partition's final database has 3.83% of its standard-cell area in spares (118.9 of 3,104.8 um2, taps, ties and
port buffers counted in the total), and its worst logic cell has a free spare flop 10.5 um away and its fourth free
spare gate 9.6 um away (``flow/check/spares_check.tcl``, run R10). The top places clusters only over its own logic,
on a 15 um grid, and for B1 adds focus clusters: four spare flops with four AOI22, four AND2 and an INV beside
``TOP_CTRL``'s register, and an AND2, a NAND4 and a NOR4 beside each ``slot_sel`` register. The mute then takes
nothing from the grid, and after both ECOs every logic cell at both levels still has a free spare flop and four free
spare gates within 20 um (``make b1-spares`` on the B1 databases of run R10).

Revision B1
-----------

B1 mute uses four spare flops as the mute bits of ``TOP_CTRL``, with their write enable and reset gating built from
spare gates (an INV, and an AOI22 and an AND2 a bit), and one AND2 a carrier on the D input of ``slot_sel[K]``. The
spare flops' clock leaves can run ahead of ``slot_sel``'s, so each mute bit reaches its AND2 through a NAND4 and a
NOR4 with their inputs tied together, which hold it back at FF: 21 gates and 4 flops in all. B1 saturation maps
16'h8000 to 16'h8001 on I and Q at the D input of the compressor's input register, with a 16-bit detect and an OR
on bit 0 a lane: four NOR4 and a NAND4 a lane from the focus spares beside that register, and a NAND2 of the grid
for the OR, whose inputs are the NAND4's output (low on 16'h8000) and the inverted bit 0; 12 gates. That register loads straight from the FIR's output
register, so its path keeps at least 200 ps of slack at SS. Each change is at most 30 gates, adds or moves no
instance, and leaves everything below M1 unchanged.
