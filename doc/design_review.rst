Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added cases R1 to R5. Each finding below changed
the plan, or states why it did not, and names the bench run or flow run that covers it. Bench runs are named
``LEVEL:TEST``, where TEST is the run's ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A block boundary falls inside a two-word FIFO entry for every other block, since 7 is odd, so a two-word
       prefetch either shows an unwritten word as the next header or puts fill inside a block, and it cannot keep
       up with back-to-back grants.
     - high
     - Four-word prefetch queue that reads ahead whenever two words fit. Each block starts on a new entry (R2), so
       the queue only ever reads committed blocks.
     - ``carrier:grants``, ``top:consecutive``
   * - DR2
     - With the walk stopped, the block FIFOs fill in about 3.6 us, ``tready`` falls on every stream, and the
       configuration words that would restart the walk wait behind samples for ever.
     - high
     - A full block FIFO drops the incoming block whole and sets the sticky overflow flag. ``tready`` falls only in
       reset, for the resampler's rate and for a waiting configuration write. Two schedule banks, swapped at a
       frame start.
     - ``carrier:overflow``, ``top:stopwalk``, ``top:swap``
   * - DR3
     - -32768 has magnitude 32768, so a magnitude rule needs exponent 8, and the B1 saturation would change no
       output bit under a floor rule.
     - high
     - Exponent is the smallest e from 0 to 7 with every value divided by 2^e, truncated toward zero, in
       [-256, 255]. A0 gives -256, B1 gives -255.
     - ``carrier:saturation`` on A0, and with ``+rev=b1`` on the patched RTL, model self-test
   * - DR4
     - 13 to 15 taps leave taps out with TAPS/4 lanes, and at 12 taps four to a word one cycle needs two words.
     - medium
     - TAPS is 12 or 16, and word ``phase * 4 + cycle`` holds that cycle's lane coefficients.
     - ``carrier:ratios``, model self-test at 12 and 16 taps
   * - DR5
     - Schedule entries 0 and 255 are unused, so a frame has 254 payload slots without saying so.
     - low
     - The specification states 254 payload slots and that entries 0 and 255 are ignored.
     - ``top:reserved``
   * - DR6
     - B1 timing: a three-level saturation detect against 60 ps kept, and a spare AND on ``grant`` in the grant
       loop, would fail setup with placement frozen.
     - high
     - The compressor's input register loads straight from the FIR's output register (at least 200 ps of slack),
       and mute gates the D input of ``slot_sel``, off the loop.
     - ECOs on the routed A0 databases of run R10 (``make carrier-b1 top-b1``): the saturation detect has +611.4 ps
       of setup at SS, the grant loop keeps 216.8 ps before and after the mute, and both B1 configurations pass
       sign-off with the placement frozen
   * - DR7
     - A mute in mid-block sends fill where data is expected, and the tail of the cut block follows the unmute, so
       the receiver loses block alignment.
     - medium
     - The header carries each carrier's word offset at the frame start and, from R3, a bit for fill inside a
       block in the previous frame.
     - ``top:mute`` with ``+rev=b1`` on the patched RTL
   * - DR8
     - A coefficient write right after the disable meets the FIR's read of the single-port SRAM, and the dropped
       write's error had no way out of the partition.
     - high
     - A coefficient write waits with ``tready`` low until the last read is done. Sticky flags leave on ``status``
       and appear in the header.
     - ``carrier:ratios``, ``carrier:coefwrite``, ``top:flags``
   * - DR9
     - A core reset alone while the walk runs cuts the frame that the PHY adapter is receiving.
     - high
     - The output FIFO publishes whole frames only. A core reset lets the read side finish its frame, and writing
       restarts after the read side reports idle.
     - ``top:core_reset``, ``top:phy_reset``, ``top:both_resets``
   * - DR10
     - An outline of 114 x 76 um gives 48.7% utilization, not 54%, and leaves the top's clock spine no width.
     - medium
     - Outlines derived again: partition about 108 x 72 um, top about 181 x 362 um with a 7 um spine gap, and
       re-derived from the first synthesis.
     - floorplan check in CI on the placed partition and top
   * - R1
     - A coefficient write to a running resampler waits for a disable that can only come on the same stream, so
       the carrier hangs until a core reset.
     - high
     - A ``COEF_DATA`` or ``RATIO`` write while enabled is consumed, changes nothing and sets the rejected-write
       flag. Only the drain after a disable is waited for.
     - ``carrier:coefwrite``, ``top:flags``
   * - R2
     - The block FIFO's 1R1W SRAM can read a committed word of an entry while the next block's header is written
       into the same entry.
     - high
     - Every block starts on a new entry, four entries a block, so 64 blocks in 256 entries. The SRAM model
       returns a marker on such a collision.
     - ``carrier:grants``, ``carrier:workload``
   * - R3
     - After a mute cuts a block, the receiver takes fill as data in every following frame, since the offsets
       alone cannot show that the slots carried fill.
     - medium
     - A header bit for each carrier reports fill inside a block in the previous frame, judged from the schedule
       before the mute gate. It is built in A0.
     - ``top:mute`` with ``+rev=b1`` on the patched RTL; every A0 top run checks that the bit stays 0
   * - R4
     - A write pointer published every 64 entries changes two Gray bits at once, so the PHY side can decode a
       false count and send stale entries.
     - high
     - A 2-bit Gray frame count crosses the clocks in place of the entry pointer.
     - ``top:core_reset``, ``top:phy_reset``, ``top:both_resets``
   * - R5
     - Schedule writes sent after a bank swap land in the bank that is about to become active and mix two
       schedules.
     - medium
     - While a swap is pending, schedule writes are discarded and set a sticky header flag. The specification
       gives the wait after a swap.
     - ``top:swap``
