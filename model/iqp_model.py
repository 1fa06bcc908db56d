"""Bit-exact reference model of the IQ packer: carrier partition, slot framing and PHY entries."""

import struct
import zlib
from typing import NamedTuple

# Partition registers
CTRL = 0x00
RATIO = 0x01
COEF_ADDR = 0x02
COEF_DATA = 0x03
FLAGS_CLEAR = 0x04

# Top registers
TOP_CTRL = 0x100
SCHED_ADDR = 0x101
SCHED_DATA = 0x102
TOP_FLAGS_CLEAR = 0x103

# Sticky flags on status[3:0]
FLAG_OVERFLOW = 0x1
FLAG_CONFIG = 0x2
FLAG_REJECTED = 0x4
FLAG_SATURATION = 0x8

BLOCK_SAMPLES = 12
BLOCK_WORDS = 7
BLOCK_MARKER = 0xA
FIFO_BLOCKS = 64
FRAME_WORDS = 256
FILL = 0x0000_0000
COEF_WORDS = 128
MAX_L = 32
MAX_M = 255


class StreamWord(NamedTuple):
    data: int
    user: int = 0
    last: int = 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_data(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(data):
    return to_signed(data, 16), to_signed(data >> 16, 16)


def sample_word(i, q):
    return StreamWord(sample_data(i, q), 0, 0)


# Configuration packets

def config_packet(writes, address_high=0):
    """Stream words for one packet of (address, data) writes, tlast on the last data word.

    address_high fills bits 31:9 of every address word, which the partition ignores.
    """
    words = []
    for index, (address, data) in enumerate(writes):
        last = 1 if index == len(writes) - 1 else 0
        words.append(StreamWord(((address_high << 9) | (address & 0x1FF)) & 0xFFFF_FFFF, 1, 0))
        words.append(StreamWord(data & 0xFFFF_FFFF, 1, last))
    return words


def ratio_data(l, m):
    return (l & 0x3F) | ((m & 0xFF) << 8)


def coefficient_words(phases, taps=16):
    """Coefficient memory words p*4+c for phases[p][k], k = 0..taps-1; unused fields zero."""
    lanes = taps // 4
    words = []
    for coefs in phases:
        if len(coefs) != taps:
            raise ValueError("phase needs %d coefficients" % taps)
        for cycle in range(4):
            word = 0
            for field in range(lanes):
                word |= (coefs[cycle * lanes + field] & 0xFFFF) << (16 * field)
            words.append(word)
    return words


def coefficient_writes(words, start=0):
    """(address, data) writes that load words into the coefficient memory from word start on."""
    writes = [(COEF_ADDR, start)]
    for word in words:
        writes.append((COEF_DATA, word & 0xFFFF_FFFF))
        writes.append((COEF_DATA, (word >> 32) & 0xFFFF_FFFF))
    return writes


def phase_coefficients(memory, phase, taps=16):
    """Coefficients of one phase as the FIR reads them from the memory words."""
    lanes = taps // 4
    coefs = []
    for cycle in range(4):
        word = memory[phase * 4 + cycle]
        if word is None:
            raise ValueError("coefficient word %d was never written" % (phase * 4 + cycle))
        for field in range(lanes):
            coefs.append(to_signed(word >> (16 * field), 16))
    return coefs


# Resampler and FIR

def ratio_position(n, l, m):
    """Input index m(n) and phase p(n) of output n."""
    return (n * m) // l, (n * m) % l


def fir_value(coefs, history):
    """One FIR output from history[k] = x(m-k); returns (value, saturated)."""
    total = sum(c * x for c, x in zip(coefs, history))
    value = (total + (1 << 14)) >> 15
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def resample(samples, l, m, phases, taps=16):
    """Outputs (I, Q) and their saturation flags for a run that starts at an enable.

    samples are (I, Q) pairs and phases[p] the taps of phase p. Every output whose input
    m(n) is among the samples is made.
    """
    history_i = [0] * taps
    history_q = [0] * taps
    outputs = []
    saturated = []
    n = 0
    for index, (i, q) in enumerate(samples):
        history_i = [i] + history_i[:-1]
        history_q = [q] + history_q[:-1]
        while (n * m) // l == index:
            coefs = phases[(n * m) % l]
            yi, si = fir_value(coefs, history_i)
            yq, sq = fir_value(coefs, history_q)
            outputs.append((yi, yq))
            saturated.append(si or sq)
            n += 1
    return outputs, saturated


def outputs_for_inputs(count, l, m):
    """Number of outputs made from the first count inputs after an enable."""
    return (count * l + m - 1) // m


# Compressor and packer

def truncate(value, exponent):
    """value / 2^exponent truncated toward zero."""
    if value >= 0:
        return value >> exponent
    return -((-value) >> exponent)


def block_exponent(values):
    for exponent in range(8):
        if all(-256 <= truncate(v, exponent) <= 255 for v in values):
            return exponent
    raise ValueError("value outside 16 bits")


def compressor_input(value, rev="a0"):
    if rev == "b1" and value == -32768:
        return -32767
    return value


def compress(outputs, rev="a0"):
    """Exponent and 24 mantissas (I_0, Q_0, I_1, ...) of a block of 12 (I, Q) outputs."""
    if len(outputs) != BLOCK_SAMPLES:
        raise ValueError("a block has 12 outputs")
    values = []
    for i, q in outputs:
        values.append(compressor_input(i, rev))
        values.append(compressor_input(q, rev))
    exponent = block_exponent(values)
    return exponent, [truncate(v, exponent) for v in values]


def pack_block(exponent, mantissas):
    """Seven block words, header word first."""
    bits = (BLOCK_MARKER << 220) | ((exponent & 7) << 216)
    for index, mantissa in enumerate(mantissas):
        bits |= (mantissa & 0x1FF) << (207 - 9 * index)
    return [(bits >> (192 - 32 * w)) & 0xFFFF_FFFF for w in range(BLOCK_WORDS)]


def unpack_block(words):
    """Exponent and 24 signed mantissas of seven block words; raises on a bad header."""
    bits = 0
    for word in words:
        bits = (bits << 32) | (word & 0xFFFF_FFFF)
    if bits >> 220 != BLOCK_MARKER or (bits >> 219) & 1:
        raise ValueError("not a block header word: %08x" % words[0])
    exponent = (bits >> 216) & 7
    mantissas = [to_signed(bits >> (207 - 9 * index), 9) for index in range(2 * BLOCK_SAMPLES)]
    return exponent, mantissas


def block_words(outputs, rev="a0"):
    return pack_block(*compress(outputs, rev))


def is_header_word(word):
    return (word >> 28) == BLOCK_MARKER


# Carrier partition

class Carrier:
    """The partition as seen at its ports, in stream order and without timing.

    Feed stream words with push() or feed(). Results build up in blocks (lists of seven
    words), forwarded ((cfg_addr, cfg_data) pairs), outputs ((I, Q) of every FIR output)
    and status (the sticky flags, overflow never set because the model has no FIFO).
    """

    def __init__(self, taps=16, rev="a0", memory=None):
        if taps not in (12, 16):
            raise ValueError("TAPS is 12 or 16")
        self.taps = taps
        self.rev = rev
        self.memory = list(memory) if memory is not None else [None] * COEF_WORDS
        self.blocks = []
        self.forwarded = []
        self.outputs = []
        self.saturated = []
        self.reset()

    def reset(self):
        """Reset values of every register; the coefficient memory and past results stay."""
        self.enable = 0
        self.l = 1
        self.m = 1
        self.coef_address = 0
        self.coef_high = False
        self.coef_low = 0
        self.expect_data = False
        self.address = 0
        self.status = 0
        self._restart()

    def _restart(self):
        self.history_i = [0] * self.taps
        self.history_q = [0] * self.taps
        self.inputs = 0
        self.n = 0
        self.pending = []

    def feed(self, words):
        for word in words:
            self.push(word)
        return self

    def push(self, word):
        if not isinstance(word, StreamWord):
            word = StreamWord(*word)
        if word.user:
            self._config_word(word)
        else:
            self._sample(word.data)

    # configuration

    def _config_word(self, word):
        if not self.expect_data:
            self.address = word.data & 0x1FF
            if word.last:
                self.status |= FLAG_CONFIG
            else:
                self.expect_data = True
            return
        self.expect_data = False
        self.write(self.address, word.data & 0xFFFF_FFFF)

    def write(self, address, data):
        if address >= 0x100:
            self.forwarded.append((address & 0xFF, data))
        elif address == CTRL:
            self._set_enable(data & 1)
        elif address == RATIO:
            self._write_ratio(data)
        elif address == COEF_ADDR:
            self.coef_address = data & 0x7F
            self.coef_high = False
        elif address == COEF_DATA:
            self._write_coefficient(data)
        elif address == FLAGS_CLEAR:
            self.status &= ~(data & 0xF)
        else:
            self.status |= FLAG_CONFIG

    def _set_enable(self, value):
        if value and not self.enable:
            self._restart()
        if not value:
            self.pending = []
        self.enable = value

    def _write_ratio(self, data):
        if self.enable:
            self.status |= FLAG_REJECTED
            return
        l = data & 0x3F
        m = (data >> 8) & 0xFF
        if l == 0 or l > MAX_L or m == 0:
            self.status |= FLAG_CONFIG
            return
        self.l = l
        self.m = m

    def _write_coefficient(self, data):
        if self.enable:
            self.status |= FLAG_REJECTED
            return
        if not self.coef_high:
            self.coef_low = data
            self.coef_high = True
            return
        self.memory[self.coef_address] = (data << 32) | self.coef_low
        self.coef_address = (self.coef_address + 1) & 0x7F
        self.coef_high = False

    # samples

    def _sample(self, data):
        if not self.enable:
            return
        i, q = unpack_sample(data)
        self.history_i = [i] + self.history_i[:-1]
        self.history_q = [q] + self.history_q[:-1]
        while (self.n * self.m) // self.l == self.inputs:
            coefs = phase_coefficients(self.memory, (self.n * self.m) % self.l, self.taps)
            yi, si = fir_value(coefs, self.history_i)
            yq, sq = fir_value(coefs, self.history_q)
            self._output(yi, yq, si or sq)
            self.n += 1
        self.inputs += 1

    def _output(self, i, q, saturated):
        self.outputs.append((i, q))
        self.saturated.append(saturated)
        if saturated:
            self.status |= FLAG_SATURATION
        self.pending.append((i, q))
        if len(self.pending) == BLOCK_SAMPLES:
            self.blocks.append(block_words(self.pending, self.rev))
            self.pending = []

    def block_stream(self):
        """Every block word in order."""
        return [word for block in self.blocks for word in block]


def carrier_blocks(stream, taps=16, rev="a0", memory=None):
    return Carrier(taps, rev, memory).feed(stream).blocks


# Slot schedule

def schedule_entry(carrier):
    """Entry naming carrier 0..3, or none for None."""
    return 0 if carrier is None else 0x4 | (carrier & 3)


def entry_carrier(entry):
    return entry & 3 if entry & 0x4 else None


def schedule_words(entries):
    """128 SCHED_DATA words of a 256-entry schedule."""
    if len(entries) != 256:
        raise ValueError("a schedule has 256 entries")
    return [(entries[2 * w] & 0xFFFF) | ((entries[2 * w + 1] & 0xFFFF) << 16) for w in range(128)]


def schedule_writes(entries, start=0):
    writes = [(SCHED_ADDR, start)]
    writes += [(SCHED_DATA, word) for word in schedule_words(entries)]
    return writes


def top_ctrl_data(run, swap=0, mute=0):
    return (run & 1) | ((swap & 1) << 1) | ((mute & 0xF) << 4)


# Frames

class Header(NamedTuple):
    count: int
    offsets: tuple
    fill_inside: int
    overflow: int
    error: int
    saturation: int
    bank: int
    unknown_top: int
    schedule_discarded: int


def header_word(count, offsets, fill_inside=0, overflow=0, error=0, saturation=0, bank=0,
                unknown_top=0, schedule_discarded=0):
    """Frame word 0; fill_inside, overflow and error are 4-bit masks over carriers."""
    word = (count & 0xF) << 28
    for k in range(4):
        word |= (offsets[k] & 7) << (16 + 3 * k)
    word |= (fill_inside & 0xF) << 12
    word |= (overflow & 0xF) << 8
    word |= (error & 0xF) << 4
    word |= (saturation & 1) << 3
    word |= (bank & 1) << 2
    word |= (unknown_top & 1) << 1
    word |= schedule_discarded & 1
    return word


def header_flags(status, top_flags=0):
    """Header keyword arguments from four carriers' status values and the two top flags."""
    overflow = sum(((s & FLAG_OVERFLOW) != 0) << k for k, s in enumerate(status))
    error = sum(((s & (FLAG_CONFIG | FLAG_REJECTED)) != 0) << k for k, s in enumerate(status))
    saturation = int(any(s & FLAG_SATURATION for s in status))
    return {"overflow": overflow, "error": error, "saturation": saturation,
            "unknown_top": (top_flags >> 1) & 1, "schedule_discarded": top_flags & 1}


def parse_header(word):
    return Header(count=word >> 28,
                  offsets=tuple((word >> (16 + 3 * k)) & 7 for k in range(4)),
                  fill_inside=(word >> 12) & 0xF,
                  overflow=(word >> 8) & 0xF,
                  error=(word >> 4) & 0xF,
                  saturation=(word >> 3) & 1,
                  bank=(word >> 2) & 1,
                  unknown_top=(word >> 1) & 1,
                  schedule_discarded=word & 1)


def crc32_words(words):
    """IEEE 802.3 CRC-32 of 32-bit words sent least significant byte first."""
    return zlib.crc32(struct.pack("<%dI" % len(words), *[w & 0xFFFF_FFFF for w in words]))


def close_frame(words):
    """Frame of 256 words from words 0..254."""
    if len(words) != FRAME_WORDS - 1:
        raise ValueError("a frame has 255 words before its CRC")
    return list(words) + [crc32_words(words)]


class FrameBuilder:
    """Frames as the top makes them, given each carrier's block words and the grant of each slot.

    words[k] is carrier K's word stream (block words in order). frame() builds one frame;
    granted(slot, k) says whether carrier K had a word ready and was not muted in that slot,
    and by default a carrier is granted whenever its stream has a word left.
    """

    def __init__(self, words):
        self.words = [list(w) for w in words] + [[] for _ in range(4 - len(words))]
        self.position = [0] * 4
        self.offsets = [0] * 4
        self.fill_inside = 0
        self.count = 0

    def frame(self, entries, granted=None, status=(0, 0, 0, 0), top_flags=0, bank=0):
        if len(entries) != 256:
            raise ValueError("a schedule has 256 entries")
        header = header_word(self.count, self.offsets, self.fill_inside, bank=bank,
                             **header_flags(status, top_flags))
        frame = [header]
        fill_inside = 0
        for slot in range(1, FRAME_WORDS - 1):
            k = entry_carrier(entries[slot])
            word = FILL
            if k is not None:
                available = self.position[k] < len(self.words[k])
                take = available if granted is None else (granted(slot, k) and available)
                if take:
                    word = self.words[k][self.position[k]]
                    self.position[k] += 1
                    self.offsets[k] = (self.offsets[k] + 1) % BLOCK_WORDS
                elif self.offsets[k] != 0:
                    fill_inside |= 1 << k
            frame.append(word)
        self.fill_inside = fill_inside
        self.count = (self.count + 1) & 0xF
        return close_frame(frame)


def phy_entries(frame):
    """64 PHY entries of 128 bits, frame word 4i in bits 31:0 of entry i."""
    return [sum((frame[4 * i + j] & 0xFFFF_FFFF) << (32 * j) for j in range(4)) for i in range(64)]


def frame_from_entries(entries):
    return [(entry >> (32 * j)) & 0xFFFF_FFFF for entry in entries for j in range(4)]


class FrameError(Exception):
    pass


class FrameDecoder:
    """Splits frames back into each carrier's blocks and checks them.

    Frames are given in order with the schedule that made each one (the active bank's 256
    entries). Fill is accepted only between blocks; a word inside a block is taken as data
    even when it is zero. With rev "b1", a carrier whose fill-inside bit is set in the next
    header loses every block of the previous frame from its first zero word inside a block
    on, and is realigned from the header offsets. blocks[k][suspect[k]:] still wait for that
    header. Errors raise FrameError.
    """

    def __init__(self, rev="a0"):
        self.rev = rev
        self.blocks = [[] for _ in range(4)]
        self.partial = [[] for _ in range(4)]
        self.expected_count = None
        self.headers = []
        self.suspect = [None] * 4
        self.skip = [0] * 4

    def decode(self, frame, entries):
        if len(frame) != FRAME_WORDS:
            raise FrameError("frame of %d words" % len(frame))
        if crc32_words(frame[:255]) != frame[255]:
            raise FrameError("CRC %08x, expected %08x" % (frame[255], crc32_words(frame[:255])))
        header = parse_header(frame[0])
        if self.expected_count is not None and header.count != self.expected_count:
            raise FrameError("frame count %d, expected %d" % (header.count, self.expected_count))
        self.expected_count = (header.count + 1) & 0xF
        if self.rev == "a0" and header.fill_inside:
            raise FrameError("fill inside a block in revision A0 (mask %x)" % header.fill_inside)

        for k in range(4):
            self._align(k, header)

        for slot in range(1, FRAME_WORDS - 1):
            word = frame[slot]
            k = entry_carrier(entries[slot])
            if k is None:
                if word != FILL:
                    raise FrameError("slot %d names no carrier but holds %08x" % (slot, word))
                continue
            self._carrier_word(k, slot, word)
        self.headers.append(header)
        return header

    def _align(self, k, header):
        offset = len(self.partial[k]) if not self.skip[k] else (BLOCK_WORDS - self.skip[k]) % BLOCK_WORDS
        cut = (header.fill_inside >> k) & 1 and self.rev == "b1"
        if cut:
            if self.suspect[k] is None:
                raise FrameError("carrier %d: fill inside a block reported, but every word inside a block was data"
                                 % k)
            del self.blocks[k][self.suspect[k]:]
            self.partial[k] = []
            self.skip[k] = (BLOCK_WORDS - header.offsets[k]) % BLOCK_WORDS
        elif header.offsets[k] != offset:
            raise FrameError("carrier %d offset %d at frame start, expected %d" % (k, header.offsets[k], offset))
        self.suspect[k] = None

    # A zero word inside a block may be fill, and from it on the frame's blocks are in doubt until the next
    # header says whether the frame had fill inside a block.
    def _doubt(self, k):
        if self.suspect[k] is None:
            self.suspect[k] = len(self.blocks[k])

    def _carrier_word(self, k, slot, word):
        if self.skip[k]:
            self.skip[k] -= 1
            if word == FILL:
                self._doubt(k)
            return
        if not self.partial[k]:
            if word == FILL:
                return
            if not is_header_word(word):
                if self.rev == "a0":
                    raise FrameError("slot %d: carrier %d word %08x where a header word is due"
                                     % (slot, k, word))
                self._doubt(k)
                return
        elif word == FILL:
            self._doubt(k)
        self.partial[k].append(word)
        if len(self.partial[k]) == BLOCK_WORDS:
            self.blocks[k].append(self.partial[k])
            self.partial[k] = []


def is_subsequence(blocks, reference):
    """True when blocks appear in reference in the same order (whole blocks may be missing)."""
    position = 0
    for block in blocks:
        while position < len(reference) and reference[position] != block:
            position += 1
        if position == len(reference):
            return False
        position += 1
    return True
