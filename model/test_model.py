"""Self-test of the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import iqp_model as m  # noqa: E402


def bitwise_crc32(data):
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB8_8320 if crc & 1 else 0)
    return crc ^ 0xFFFF_FFFF


def identity_phases(l, taps=16, coefficient=32767):
    return [[coefficient] + [0] * (taps - 1) for _ in range(l)]


def enable_stream(l, mm, phases, taps=16):
    writes = [(m.RATIO, m.ratio_data(l, mm))]
    writes += m.coefficient_writes(m.coefficient_words(phases, taps))
    writes += [(m.CTRL, 1)]
    return m.config_packet(writes)


# CRC

def test_crc_check_value():
    assert bitwise_crc32(b"123456789") == 0xCBF4_3926


def test_crc_words_little_endian():
    assert m.crc32_words([0x3433_3231, 0x3837_3635]) == bitwise_crc32(b"12345678")
    assert m.crc32_words([0] * 255) == bitwise_crc32(bytes(1020))
    generator = random.Random(5)
    words = [generator.getrandbits(32) for _ in range(255)]
    data = b"".join(w.to_bytes(4, "little") for w in words)
    assert m.crc32_words(words) == bitwise_crc32(data)


def test_close_frame():
    frame = m.close_frame([m.header_word(0, (0, 0, 0, 0))] + [0] * 254)
    assert len(frame) == 256
    assert frame[255] == m.crc32_words(frame[:255])


# Compressor

def test_truncation_toward_zero():
    assert m.truncate(-1, 1) == 0
    assert m.truncate(-3, 1) == -1
    assert m.truncate(3, 1) == 1
    assert m.truncate(-32768, 7) == -256
    assert m.truncate(-32767, 7) == -255


def test_exponent_edges():
    assert m.block_exponent([255, -256]) == 0
    assert m.block_exponent([256]) == 1
    assert m.block_exponent([-257]) == 1
    assert m.block_exponent([-513]) == 1
    assert m.block_exponent([511]) == 1
    assert m.block_exponent([512]) == 2
    assert m.block_exponent([32767]) == 7
    assert m.block_exponent([-32768]) == 7
    assert m.block_exponent([-32767]) == 7
    assert m.block_exponent([0] * 24) == 0


def test_minimum_value_a0_and_b1():
    outputs = [(-32768, -32768)] + [(0, 0)] * 11
    exponent, mantissas = m.compress(outputs, "a0")
    assert exponent == 7
    assert mantissas[:2] == [-256, -256]
    exponent, mantissas = m.compress(outputs, "b1")
    assert exponent == 7
    assert mantissas[:2] == [-255, -255]


def test_block_layout():
    outputs = [(i + 1, -(i + 1)) for i in range(12)]
    words = m.block_words(outputs)
    assert len(words) == 7
    assert words[0] >> 28 == 0xA
    assert (words[0] >> 27) & 1 == 0
    assert (words[0] >> 24) & 7 == 0
    assert (words[0] >> 15) & 0x1FF == 1
    assert (words[0] >> 6) & 0x1FF == 0x1FF
    assert words[6] & 0x1FF == (-12) & 0x1FF
    assert (words[6] >> 9) & 0x1FF == 12
    exponent, mantissas = m.unpack_block(words)
    assert exponent == 0
    assert mantissas == [v for pair in outputs for v in pair]


# FIR and resampler

def test_identity_filter():
    generator = random.Random(1)
    samples = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(40)]
    outputs, saturated = m.resample(samples, 1, 1, identity_phases(1, coefficient=16384))
    assert outputs == [((i + 1) >> 1, (q + 1) >> 1) for i, q in samples]
    assert not any(saturated)
    outputs, _ = m.resample([(2 * i, 2 * q) for i, q in samples], 1, 1,
                            identity_phases(1, coefficient=16384))
    assert outputs == samples


def test_two_tap_unity_gain():
    phases = [[16384, 16384] + [0] * 14]
    samples = [(-32768, -32768)] * 3 + [(32767, 32767)] * 3
    outputs, saturated = m.resample(samples, 1, 1, phases)
    assert outputs[1] == (-32768, -32768)
    assert outputs[4] == (32767, 32767)
    assert not any(saturated)


def test_rounding_and_saturation():
    assert m.fir_value([32767, 32767], [32767, 32767]) == (32767, True)
    assert m.fir_value([32767, 32767], [-32768, -32768]) == (-32768, True)
    assert m.fir_value([1], [16384]) == (1, False)
    assert m.fir_value([1], [16383]) == (0, False)
    assert m.fir_value([1], [-16384]) == (0, False)
    assert m.fir_value([1], [-16385]) == (-1, False)


def test_ratio_phase_sequences():
    assert [m.ratio_position(n, 2, 1) for n in range(5)] == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0)]
    assert [m.ratio_position(n, 4, 3)[1] for n in range(8)] == [0, 3, 2, 1, 0, 3, 2, 1]
    assert [m.ratio_position(n, 4, 3)[0] for n in range(8)] == [0, 0, 1, 2, 3, 3, 4, 5]
    assert [m.ratio_position(n, 1, 3)[0] for n in range(4)] == [0, 3, 6, 9]
    assert [m.ratio_position(n, 5, 7)[1] for n in range(6)] == [0, 2, 4, 1, 3, 0]
    assert [m.ratio_position(n, 32, 255)[0] for n in range(4)] == [0, 7, 15, 23]
    for l, mm in ((2, 1), (4, 3), (1, 3), (32, 255), (5, 7), (32, 1)):
        for count in range(1, 60):
            outputs, _ = m.resample([(0, 0)] * count, l, mm, [[0] * 16] * l)
            assert len(outputs) == m.outputs_for_inputs(count, l, mm)


def test_coefficient_layout_taps12():
    phases = [[100 * p + k + 1 for k in range(12)] for p in range(2)]
    words = m.coefficient_words(phases, 12)
    assert len(words) == 8
    assert words[1] & 0xFFFF == 4
    assert (words[1] >> 32) & 0xFFFF == 6
    assert words[1] >> 48 == 0
    memory = words + [None] * 120
    memory[3] |= 0x5555 << 48
    assert m.phase_coefficients(memory, 0, 12) == phases[0]
    assert m.phase_coefficients(memory, 1, 12) == phases[1]


# Carrier

def test_carrier_matches_functions():
    generator = random.Random(3)
    phases = [[generator.randint(-2000, 2000) for _ in range(16)] for _ in range(4)]
    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(100)]
    carrier = m.Carrier()
    carrier.feed(enable_stream(4, 3, phases))
    carrier.feed(m.sample_word(i, q) for i, q in samples)
    outputs, _ = m.resample(samples, 4, 3, phases)
    assert carrier.outputs == outputs
    assert len(carrier.blocks) == len(outputs) // 12
    assert carrier.blocks[0] == m.block_words(outputs[:12])
    assert carrier.status == 0


def test_carrier_configuration_rules():
    carrier = m.Carrier()
    carrier.feed(m.config_packet([(0x123, 0xDEAD_BEEF), (0x1FF, 1)], address_high=0x7F_FFFF))
    assert carrier.forwarded == [(0x23, 0xDEAD_BEEF), (0xFF, 1)]
    carrier.feed(m.config_packet([(0x05, 0)]))
    assert carrier.status == m.FLAG_CONFIG
    carrier.feed(m.config_packet([(m.FLAGS_CLEAR, 0xF)]))
    assert carrier.status == 0
    carrier.push(m.StreamWord(m.CTRL, 1, 1))
    assert carrier.status == m.FLAG_CONFIG
    carrier.feed(m.config_packet([(m.FLAGS_CLEAR, 2), (m.RATIO, m.ratio_data(33, 1))]))
    assert carrier.status == m.FLAG_CONFIG
    assert (carrier.l, carrier.m) == (1, 1)
    carrier.feed(m.config_packet([(m.FLAGS_CLEAR, 2), (m.RATIO, m.ratio_data(3, 0))]))
    assert carrier.status == m.FLAG_CONFIG
    carrier.feed(m.config_packet([(m.FLAGS_CLEAR, 2), (m.RATIO, m.ratio_data(32, 255))]))
    assert carrier.status == 0
    assert (carrier.l, carrier.m) == (32, 255)


def test_rejected_writes_while_enabled():
    phases = identity_phases(1, coefficient=16384)
    carrier = m.Carrier()
    carrier.feed(enable_stream(1, 1, phases))
    memory = list(carrier.memory)
    carrier.feed(m.config_packet([(m.COEF_ADDR, 0), (m.COEF_DATA, 0x1234), (m.RATIO, m.ratio_data(2, 1))]))
    assert carrier.status == m.FLAG_REJECTED
    assert carrier.memory == memory
    assert (carrier.l, carrier.m) == (1, 1)
    assert carrier.coef_high is False


def test_disable_discards_partial_block():
    phases = identity_phases(1, coefficient=16384)
    carrier = m.Carrier()
    carrier.feed(enable_stream(1, 1, phases))
    carrier.feed(m.sample_word(2 * n, -2 * n) for n in range(20))
    carrier.feed(m.config_packet([(m.CTRL, 0)]))
    carrier.feed(m.sample_word(5, 5) for _ in range(30))
    carrier.feed(m.config_packet([(m.CTRL, 1)]))
    carrier.feed(m.sample_word(2 * n, 2 * n) for n in range(12))
    assert len(carrier.blocks) == 2
    assert m.unpack_block(carrier.blocks[1])[1][:4] == [0, 0, 1, 1]


# Frames

def test_schedule_and_header():
    entries = [m.schedule_entry(k % 4 if k % 5 else None) for k in range(256)]
    words = m.schedule_words(entries)
    assert words[0] == 0 | (m.schedule_entry(1) << 16)
    assert m.entry_carrier(0x4 | 2) == 2
    assert m.entry_carrier(0xFFF3) is None
    word = m.header_word(5, (1, 2, 3, 6), fill_inside=0x5, overflow=0x2, error=0x8, saturation=1,
                         bank=1, unknown_top=1, schedule_discarded=0)
    assert word == (5 << 28) | (6 << 25) | (3 << 22) | (2 << 19) | (1 << 16) | 0x528E
    header = m.parse_header(word)
    assert header.offsets == (1, 2, 3, 6)
    assert header.fill_inside == 5
    flags = m.header_flags([0x1, 0x2, 0x4, 0x8], top_flags=0x3)
    assert flags == {"overflow": 1, "error": 6, "saturation": 1, "unknown_top": 1, "schedule_discarded": 1}


def test_frame_round_trip():
    generator = random.Random(7)
    streams = []
    for k in range(4):
        blocks = []
        for _ in range(30):
            outputs = [(generator.randint(-3000, 3000), generator.randint(-3000, 3000)) for _ in range(12)]
            blocks.append(m.block_words(outputs))
        streams.append(blocks)
    entries = [0] + [m.schedule_entry(generator.choice([0, 1, 2, 3, None])) for _ in range(254)] + [0x4]
    builder = m.FrameBuilder([[w for b in blocks for w in b] for blocks in streams])
    decoder = m.FrameDecoder()
    for _ in range(3):
        frame = builder.frame(entries)
        entries_phy = m.frame_from_entries(m.phy_entries(frame))
        assert entries_phy == frame
        decoder.decode(frame, entries)
    for k in range(4):
        assert decoder.blocks[k] == streams[k][:len(decoder.blocks[k])]
        assert len(decoder.blocks[k]) > 0


def test_decoder_rejects_fill_inside_a0():
    entries = [0] + [m.schedule_entry(0)] * 254 + [0]
    block = m.block_words([(1, 1)] * 12)
    builder = m.FrameBuilder([block * 2])
    frame = builder.frame(entries, granted=lambda slot, k: slot != 3)
    frame2 = builder.frame(entries)
    assert m.parse_header(frame2[0]).fill_inside == 1
    decoder = m.FrameDecoder()
    try:
        decoder.decode(frame, entries)
        decoder.decode(frame2, entries)
    except m.FrameError:
        pass
    else:
        raise AssertionError("fill inside a block not reported")


def test_decoder_b1_mute_realigns():
    generator = random.Random(11)
    blocks = [m.block_words([(generator.randint(1, 200), generator.randint(1, 200))] * 12) for _ in range(60)]
    entries = [0] + [m.schedule_entry(0)] * 254 + [0]
    builder = m.FrameBuilder([[w for b in blocks for w in b]])
    decoder = m.FrameDecoder("b1")
    frames = [builder.frame(entries), builder.frame(entries, granted=lambda slot, k: not 40 <= slot < 60),
              builder.frame(entries), builder.frame(entries)]
    for frame in frames:
        decoder.decode(frame, entries)
    assert m.is_subsequence(decoder.blocks[0], blocks)
    assert len(decoder.blocks[0]) > 40



def test_decoder_b1_random_mutes():
    # Mute windows of 5 to 700 slots over 14 frames, some cutting blocks, some ending inside a later frame
    for seed in range(30):
        generator = random.Random(seed)
        blocks = []
        for _ in range(200):
            outputs = [(generator.randint(-3000, 3000), generator.randint(-3000, 3000)) for _ in range(12)]
            blocks.append(m.block_words(outputs))
        entries = [0] + [m.schedule_entry(generator.choice([0, 0, 1, None])) for _ in range(254)] + [0]
        windows = []
        start = 300
        while start < 12 * 256:
            begin = start + generator.randint(0, 400)
            end = begin + generator.randint(5, 700)
            windows.append((begin, end))
            start = end + generator.randint(50, 400)
        builder = m.FrameBuilder([[w for b in blocks for w in b]])
        decoder = m.FrameDecoder("b1")
        slots_in_doubt = 0
        for f in range(14):
            frame = builder.frame(entries, granted=lambda slot, k, f=f: not any(
                begin <= f * 256 + slot < end for begin, end in windows))
            header = decoder.decode(frame, entries)
            if header.fill_inside & 1:
                slots_in_doubt += sum(1 for e in entries if m.entry_carrier(e) == 0)
        kept = decoder.blocks[0]
        if decoder.suspect[0] is not None:
            kept = kept[:decoder.suspect[0]]
        assert m.is_subsequence(kept, blocks), seed
        sent = builder.position[0] // m.BLOCK_WORDS
        assert sent - len(kept) <= slots_in_doubt // m.BLOCK_WORDS + 3 * len(windows) + 2, seed


def test_decoder_b1_reports_unseen_fill():
    entries = [0] + [m.schedule_entry(0)] * 254 + [0]
    block = m.block_words([(1, 1)] * 12)
    builder = m.FrameBuilder([block * 80])
    frame = builder.frame(entries)
    lying = builder.frame(entries)
    lying[0] |= 1 << 12
    decoder = m.FrameDecoder("b1")
    decoder.decode(frame, entries)
    try:
        decoder.decode(m.close_frame(lying[:255]), entries)
    except m.FrameError:
        pass
    else:
        raise AssertionError("fill-inside bit without fill not reported")

def test_subsequence():
    assert m.is_subsequence([[1], [3]], [[1], [2], [3]])
    assert not m.is_subsequence([[3], [1]], [[1], [2], [3]])


if __name__ == "__main__":
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failures += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    sys.exit(1 if failures else 0)
