Interface specification
=======================

The IQ packer takes four carriers of uplink I/Q samples from the digital front end, resamples each carrier onto the
interface grid, compresses blocks of 12 samples to block floating point and packs each block into seven 32-bit words.
A slot arbiter interleaves the carriers' words into frames of 256 words with a header and a CRC, and an output FIFO
hands the frames to the PHY adapter as 128-bit words on ``phy_clk``.

This document gives everything that can be seen at the ports of ``iqp_top`` and of the carrier partition
``iqp_carrier``: formats, registers, ordering, and the behaviour of each reset. The reference model in ``model/``
computes the same results bit for bit, and where this text and the model disagree, the model is wrong.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.06 GHz (943.4 ps)
     - carrier streams, partitions, slot arbiter, framer, FIFO write side
   * - ``phy_clk``
     - 350 MHz (2.857 ns)
     - FIFO read side and PHY outputs, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - async low
     - resets the ``core_clk`` domain, including all four partitions
   * - ``phy_rst_n``
     - async low
     - resets the ``phy_clk`` domain

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. Every other
register has a synchronous reset or none, because all functional registers are muxed-D scan flops. In scan shift
(``scan_en`` = 1) both clocks run at 200 MHz; ``scan_en`` is 0 in functional operation.

Each reset must be held low for at least 100 ns with both clocks running (106 ``core_clk`` and 35 ``phy_clk``
cycles). That covers the synchronizers, the three-stage reset pipeline into the partitions, the FIR pipeline and the
handshakes between the clock domains described under `Reset behaviour`_.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``carK_tdata``
     - in
     - 32
     - core
     - sample ``{Q[15:0], I[15:0]}``, or a configuration word when ``carK_tuser`` is 1
   * - ``carK_tvalid``
     - in
     - 1
     - core
     - AXI4-Stream valid
   * - ``carK_tuser``
     - in
     - 1
     - core
     - 1 for a configuration word
   * - ``carK_tlast``
     - in
     - 1
     - core
     - ends a configuration packet; ignored on sample words
   * - ``carK_tready``
     - out
     - 1
     - core
     - AXI4-Stream ready
   * - ``phy_data``
     - out
     - 128
     - phy
     - four frame words, the first in bits 31:0 (eight lanes of 16 bits)
   * - ``phy_valid``
     - out
     - 1
     - phy
     - ``phy_data`` holds a frame entry
   * - ``phy_sof``
     - out
     - 1
     - phy
     - the entry holds frame word 0
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - none
     - chains 4K to 4K+3 through ``u_carK``, 16 to 19 top ``core_clk``, 20 top ``phy_clk``

K is 0 to 3. A stream word is transferred in a cycle in which ``carK_tvalid`` and ``carK_tready`` are both 1.
``phy_data`` is zero while ``phy_valid`` is 0, and ``phy_sof`` is only 1 together with ``phy_valid``.
The PHY adapter applies no back-pressure.

Carrier stream
--------------

Words with ``tuser`` = 0 are samples, with I in bits 15:0 and Q in bits 31:16, both two's complement.
Words with ``tuser`` = 1 are configuration words. Samples never hold back configuration words: ``carK_tready`` is 0
only in reset, while the resampler is enabled and has no room for another sample, and while a configuration write
waits (see `Configuration`_). While the resampler is disabled, samples are accepted and discarded.

Configuration
-------------

Configuration words form address and data pairs. The first configuration word after reset, and the first after a
configuration word with ``tlast`` = 1, is an address word. An address word gives the register address in bits 8:0
(bits 31:9 are ignored) and the next configuration word is its data. Sample words between the two change nothing.
A configuration word with ``tlast`` = 1 ends the packet; if it is an address word, that write is dropped and the
partition's configuration error flag is set.

Addresses 0x000 to 0x0FF are the partition's own registers. Addresses 0x100 to 0x1FF are top registers: the
partition forwards the write to the top with ``cfg_addr`` = address bits 7:0 and stalls its stream until the top has
taken it. Writes from one carrier take effect in the order sent. Writes from different carriers that reach the top
together are taken one per cycle in round-robin order, so their relative order is free, and they never conflict
because every top register write replaces the whole register.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0
     - 0
     - resampler enable
   * - 0x01
     - ``RATIO``
     - 5:0, 15:8
     - L = 1, M = 1
     - L (1 to 32) in bits 5:0, M (1 to 255) in bits 15:8
   * - 0x02
     - ``COEF_ADDR``
     - 6:0
     - 0
     - coefficient word address (phase * 4 + cycle); a write also selects the low half
   * - 0x03
     - ``COEF_DATA``
     - 31:0
     - none
     - two coefficients, field 2h in bits 15:0 and field 2h+1 in bits 31:16, for half h
   * - 0x04
     - ``FLAGS_CLEAR``
     - 3:0
     - none
     - a 1 in bit i clears sticky flag i

``COEF_DATA`` is written twice per coefficient word: the first write gives the low half (fields 0 and 1), the second
the high half (fields 2 and 3), and the second writes the 64-bit word to the coefficient memory and advances
``COEF_ADDR`` by one (127 wraps to 0). The coefficient memory is not reset.

A ``RATIO`` write with L of 0 or over 32, or M of 0, is ignored and sets the configuration error flag. A write to an
unknown partition address also sets it.

``COEF_DATA`` and ``RATIO`` may only change while the resampler is disabled. A write to either while ``CTRL`` enable
is 1 is consumed, changes nothing (a rejected ``COEF_DATA`` does not move the half select, and a rejected ``RATIO``
value is not checked) and sets the rejected-write flag, so the stream never stops behind it. After the resampler has
been disabled, the FIR may still be reading the coefficient memory for the output in progress. A ``COEF_DATA`` or
``RATIO`` write that arrives then waits, with ``tready`` low, until the last read is done (at most 16 cycles), and is
then carried out. Writes to ``CTRL``, ``COEF_ADDR`` and ``FLAGS_CLEAR`` never wait. Unused bits of a register write
are ignored.

The partition's sticky flags leave it on ``status[3:0]`` and appear in the frame header:

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - overflow
     - a block was dropped because the block FIFO was full
   * - 1
     - configuration error
     - unknown address, bad ``RATIO`` value, or a packet that ended on an address word
   * - 2
     - rejected write
     - ``COEF_DATA`` or ``RATIO`` written while the resampler was enabled
   * - 3
     - saturation
     - a FIR output was saturated

A flag set and cleared in the same cycle stays set.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x100
     - ``TOP_CTRL``
     - 0, 1, 7:4
     - 0
     - run (0), bank swap request (1), mute of carrier K in bit 4+K (revision B1 only)
   * - 0x101
     - ``SCHED_ADDR``
     - 6:0
     - 0
     - word address in the shadow bank
   * - 0x102
     - ``SCHED_DATA``
     - 31:0
     - none
     - entries 2w (bits 15:0) and 2w+1 (bits 31:16) of the shadow bank's schedule, w = ``SCHED_ADDR``
   * - 0x103
     - ``TOP_FLAGS_CLEAR``
     - 1:0
     - none
     - a 1 in bit i clears top flag i

A ``SCHED_DATA`` write goes to the shadow bank at ``SCHED_ADDR`` and advances ``SCHED_ADDR`` by one (127 wraps to
0). Writes to unknown top addresses are ignored and set top flag 1. In revision A0, bits 7:4 of ``TOP_CTRL`` are
ignored.

Run and the bank swap take effect at the next frame start, provided the write is carried out before slot 252 of the
current frame; a later write takes effect one frame later. While the walk is stopped, a swap takes effect at once, and
a second swap written while one is pending counts as the same swap. While a swap is pending, ``SCHED_DATA`` writes are
discarded, do not advance ``SCHED_ADDR``, and set top flag 0, because they would otherwise land in the bank that is
about to become active. A controller therefore waits at least 300 ``core_clk`` cycles (283 ns)
after a swap before it writes the next schedule. When run is cleared, the frame in progress is completed and no
further frame starts.

Resampler and FIR
-----------------

The resampler converts the sample rate by L/M. Output n uses the input history ending at input m(n) = floor(n M / L)
and the coefficient phase p(n) = (n M) mod L:

.. math::

   y_n = \mathrm{sat}\left(\left\lfloor \frac{\sum_{k=0}^{T-1} c_{p(n),k}\, x_{m(n)-k} + 2^{14}}{2^{15}} \right\rfloor\right)

for I and Q alike, where T is the number of taps per phase (parameter ``TAPS``, 16 or 12), inputs before the first
are zero, and sat clamps to [-32768, 32767] and sets the saturation flag when it clamps. Counting restarts at n = 0
and the history is cleared each time the resampler is enabled, so the first output follows the first input taken
after the enable.

Coefficients are Q1.15. Coefficient word ``p * 4 + c`` (c = 0 to 3) holds, in field j (bits 16j+15 to 16j), the
coefficient of tap k = c * T/4 + j of phase p, for j below T/4. At 12 taps, field 3 is not read. Phases 0 to L-1 are
used.

The partition produces at most one output every 4 cycles. Inputs are taken only as the ratio needs them, so with a
ratio of 1 and the input never stalled, one sample is taken and one output made every 4 cycles.

When the resampler is disabled, any output in progress is discarded, and so are the samples of a block that the
compressor has not completed. Blocks already complete are sent. Samples that were taken before the disable but not
yet used may also be lost, so a controller that needs every output keeps the stream running until the last block
has come out. The first sample after the ``CTRL`` write that enables the resampler is input 0.

Block compression and packing
-----------------------------

Twelve consecutive outputs form a block of 24 values, I_0, Q_0, I_1 and so on. The exponent e is the smallest value
from 0 to 7 for which every value v of the block, divided by 2^e and truncated toward zero, lies in [-256, 255]. Those
quotients are the 9-bit two's complement mantissas. e = 7 always fits; -32768 gives -256.

A block is 224 bits, sent as seven 32-bit words, word 0 first. With bit 223 first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 223:220
     - marker 4'hA
   * - 219
     - 0
   * - 218:216
     - exponent e
   * - 215 - 18i to 207 - 18i
     - mantissa of I_i, i = 0 to 11
   * - 206 - 18i to 198 - 18i
     - mantissa of Q_i

Word w holds bits 223 - 32w down to 192 - 32w, so word 0 (the block header word) always has 4'hA in bits 31:28.

The block FIFO holds 64 blocks. A block that finds it full is dropped whole and sets the overflow flag.

Partition interface to the top
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top and again inside
   * - ``s_tdata``, ``s_tvalid``, ``s_tuser``, ``s_tlast``, ``s_tready``
     - in, out
     - 32, 1
     - the carrier stream
   * - ``word_data``
     - out
     - 32
     - the next word of this carrier's blocks; zero while ``word_ready`` is 0
   * - ``word_ready``
     - out
     - 1
     - ``word_data`` holds a word
   * - ``word_grant``
     - in
     - 1
     - takes ``word_data`` in this cycle; ignored while ``word_ready`` is 0
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - out
     - 1, 8, 32
     - a forwarded top write, held until taken
   * - ``cfg_ready``
     - in
     - 1
     - the top takes the write offered in this cycle
   * - ``status``
     - out
     - 4
     - sticky flags
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Words are presented in block order, and once a block's header word is presented its other six words follow with
``word_ready`` held at 1, so a grant in every cycle takes one word every cycle. ``word_ready``, ``word_data``,
``cfg_valid``, ``cfg_addr``, ``cfg_data`` and ``status`` come from flops. ``cfg_addr`` and ``cfg_data`` hold the last
forwarded write while ``cfg_valid`` is 0, and are undefined before the first. ``cfg_ready`` may be 1 whether or not
``cfg_valid`` is.

Slot schedule and arbitration
-----------------------------

A frame is 256 slots, one per ``core_clk`` cycle, numbered 0 to 255. Slot 0 carries the header and slot 255 the CRC.
Slots 1 to 254 follow schedule entries 1 to 254 of the active bank. Entries 0 and 255 are ignored, so a frame has
254 payload slots.

A schedule entry is 16 bits: bit 2 set names carrier bits 1:0, bit 2 clear names none; bits 15:3 are ignored. A
slot that names carrier K takes K's next word if K has one ready (``word_ready``), and otherwise carries the fill
word 32'h0000_0000. A slot that names no carrier carries fill. Fill never stands where a block's header word is
expected to be mistaken for one, because a header word has 4'hA in bits 31:28.

Each carrier's word offset counts the words of its current block already sent (0 to 6). It is 0 after reset and
before a block's header word, and returns to 0 after the seventh word.

Frame format
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header
   * - 1 to 254
     - slot words
   * - 255
     - CRC-32 of words 0 to 254

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF) over
the bytes of words 0 to 254, each word sent least significant byte first. This is ``zlib.crc32`` of the frame
packed as little-endian 32-bit words.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - frame count, modulo 16, 0 for the first frame after a core reset
   * - 16+3K+2 : 16+3K
     - carrier K's word offset at the start of the frame
   * - 12+K
     - carrier K had a slot with fill inside a block in the previous frame
   * - 8+K
     - carrier K's overflow flag
   * - 4+K
     - carrier K's configuration error or rejected-write flag
   * - 3
     - saturation flag of any carrier
   * - 2
     - the bank that this frame's schedule comes from
   * - 1
     - top flag 1: unknown top address
   * - 0
     - top flag 0: schedule write discarded

Flags and offsets are sampled at the frame start, in the cycle after slot 0's grant. The fill-inside-a-block bit is set for a slot whose schedule entry names
carrier K, while K's word offset is not 0, and which carries fill. It is judged from the schedule entry itself,
before any mute. In revision A0 it stays 0, because a block's words are always ready once its header word has gone.
A receiver that sees it discards carrier K's blocks that the previous frame cut, and realigns from the offsets.

PHY output
----------

Entry i of a frame (i = 0 to 63) holds frame words 4i to 4i+3, word 4i in ``phy_data[31:0]``. A frame reaches the
PHY adapter only once it has been written whole, and then as 64 entries on 64 consecutive ``phy_clk`` cycles, with
``phy_sof`` on entry 0. Frames arrive in the order that they were made, with ``phy_valid`` low between them.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``core_rst_n`` low
     - All ``core_clk`` registers return to their reset values, in the top and the partitions. ``carK_tready``
       falls within 4 cycles of the reset's assertion and rises again no sooner than the cycle after the partition
       has left reset. A word that is taken in those first cycles is lost. Blocks in the partitions and the frame
       being built are lost. The run bit is 0 afterwards, so no frame starts until it is written again. The
       coefficient and schedule memories keep their contents.
   * - ``core_rst_n`` low, PHY side
     - The ``phy_clk`` side completes the frame that it is sending and discards any other frame in the FIFO. The
       write side starts the next frame only after the read side has reported that it is idle.
   * - ``phy_rst_n`` low
     - ``phy_valid`` and ``phy_sof`` fall at the first ``phy_clk`` edge, and frames in the FIFO are discarded. The
       write side drops the frame that it is writing when it learns of the reset, goes on making frames and drops
       them until the read side is linked again, and its next whole frame after that is the first that the PHY
       adapter sees. Frame numbering goes on, so the header's count shows the gap.
   * - both
     - as both rows above; the first frame after both resets have ended has count 0.

After a core reset the walk starts no frame until the two sides of the output FIFO are linked again, so the frame
with count 0 reaches the PHY adapter. The frame that the PHY side finishes after a core reset is the one that it is
sending when it learns of the reset, at most 2 ``core_clk`` and 3 ``phy_clk`` cycles after ``core_rst_n`` falls. A
frame that finds both FIFO frame slots full is dropped whole, which can only happen with ``phy_clk`` slower than
specified.

After any reset, every frame that reaches the PHY adapter is whole and its CRC is correct, and frames keep their
order. The first stream word offered in the first cycle in which ``carK_tready`` is 1 after a reset is taken and
processed like any other.

Revision B1
-----------

B1 makes two changes, both built from spare cells on the A0 layout.

Mute: ``TOP_CTRL`` bit 4+K mutes carrier K. Every ``TOP_CTRL`` write replaces the mute bits, so a write of run or
swap must repeat them. From K's next slot on, and at most 512 cycles after the top has taken the write, K's slots
carry fill, and its block FIFO keeps filling, so it may overflow. When the bit is cleared, K's words go out again
from its next slot, beginning with the remainder of the block that the mute cut. The header's fill-inside-a-block
bit marks the frames in which a block was cut, and a mute that falls between two blocks sets no bit. Because a
zero data word cannot be told from fill, a receiver that sees the bit discards carrier K's blocks from the first
zero word inside a block in the marked frame, and realigns from the offsets of the next header.

Saturation: in every partition, an I or Q value of -32768 is replaced by -32767 at the compressor input, so that
its mantissa at e = 7 is -255 rather than -256.
