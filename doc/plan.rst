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
that an SRAM is clocked with the flops around it.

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

At about 0.12 um2 a cell after scan, tree and repair, 27,000 cells take 3,300 um2, and the three macros 923 um2.
At 54% the core is (3,300 + 923) / 0.54 = 7,820 um2, which at 1.5:1 is about 108 x 72 um.

The stream and configuration logic sit in the west third, the sample history and multiply array in the middle, and
the compressor, packer and block FIFO in the east third. The coefficient SRAM is flush with the north edge above the
array. The two block-FIFO macros are flush with the north and south edges, inset 15 um from the east edge, and the
prefetch queue, grant logic and east pins take that 15 um strip. Stream and scan pins are on the west edge. The
word, configuration, status, reset and clock pins are on the east edge, the clock at mid-height. A macro is flush
with a core edge or at least 14 um from it, because a shorter row gets no tap.

Top
~~~

Four partitions of about 109 x 73 um, 913 um2 of macros and 1,400 um2 of the top's own cells need about
65,700 um2 at 52%, about 181 x 362 um at 2:1. West to east there is a 15 um strip for the port buffers, the partition
column (109 um wide, 4 x 73 um plus three 12 um channels, centred vertically), a 7 um gap for the clock spine and a
50 um east region. The slot arbiter sits at mid-height against the column with the schedule SRAM beside it, the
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

A spare cluster is one ``SDFHx1`` and at least four gates from NAND2, NOR2, AOI22, OAI22, INV, AND2, NOR4 and
NAND4, with their inputs tied, and takes about 0.9 um2 with eight gates. At least 3% of the standard-cell area must
be spare, about 99 um2 in a partition, so a partition holds about 110 clusters on a grid of about 8.5 um. Any cell
is then within about 6 um of a cluster, well inside the required 20 um. Spare flops join the nearest clock leaf
and scan chain.

Revision B1
-----------

B1 mute uses four spare flops as the mute bits of ``TOP_CTRL``, with their write enable and reset gating built from
spare gates, and one gate a carrier on the D input of ``slot_sel[K]``. B1 saturation maps 16'h8000 to 16'h8001 on I
and Q at the D input of the compressor's input register, with a 16-bit detect and an OR on bit 0 a lane, from NAND4,
NOR4 and NOR2 spares kept within 10 um of that register. That register loads straight from the FIR's output
register, so its path keeps at least 200 ps of slack at SS. Each change is at most 30 gates, adds or moves no
instance, and leaves everything below M1 unchanged.
