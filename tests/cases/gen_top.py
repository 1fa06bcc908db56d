"""Generates tests/cases/top/: the top testbench's carrier streams and the model's expected blocks.

carK_blocks_b1.hex holds revision B1's blocks, written only for a carrier whose blocks differ in B1.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import iqp_model as model  # noqa: E402

OUT = os.path.join(HERE, "top")
CORE_PERIOD_NS = 0.9434
PACE_ONE = 1 << 16

# Input rate (Msps), L, M for each carrier: outputs 245.76, 245.76, 184.32 and 196.608 Msps
CARRIERS = [
    (122.88, 2, 1),
    (61.44, 4, 1),
    (122.88, 3, 2),
    (30.72, 32, 5),
]

# Segment 0 serves the runs without a core reset; every core reset starts the next segment. The last segment
# follows a disable and a rewrite of the coefficients.
FIRST_SEGMENT_US = 24.0
SEGMENT_US = 1.6
SEGMENTS = 25
RECONFIG_US = 6.0

# New L, M and first coefficient address after the disable
RECONFIG = [
    (2, 1, 0),
    (5, 2, 0),
    (3, 2, 0),
    (32, 5, 127),
]
EXTREME_SAMPLES = 24

# Sizes of the testbench's memories
MAX_SAMPLES = 16384
MAX_BLOCK_WORDS = 32768
PARAM_WORDS = 16


def write_hex(name, values, digits):
    with open(os.path.join(OUT, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def random_phases(rng, phases):
    return [[rng.randint(-4096, 4095) for _ in range(16)] for _ in range(phases)]


def random_samples(rng, count):
    # Amplitude changes every few samples so that blocks cover most exponents
    levels = [40, 200, 700, 2500, 6000, 12000]
    samples = []
    amplitude = levels[0]
    for index in range(count):
        if index % 7 == 0:
            amplitude = rng.choice(levels)
        i = rng.randint(-amplitude, amplitude)
        q = rng.randint(-amplitude, amplitude)
        samples.append(model.sample_data(i, q))
    return samples


def segment_blocks(memory, l, m, samples, first, rev="a0"):
    writes = []
    if first:
        writes += model.coefficient_writes(memory[:4 * l])
    writes += [(model.RATIO, model.ratio_data(l, m)), (model.CTRL, 1)]
    stream = model.config_packet(writes) + [model.sample_word(*model.unpack_sample(s)) for s in samples]
    carrier = model.Carrier(taps=16, rev=rev, memory=None if first else memory + [None] * (128 - len(memory)))
    carrier.feed(stream)
    if carrier.status:
        raise RuntimeError("unexpected status %x" % carrier.status)
    return carrier.blocks


def rotate(words, start):
    """Coefficient words in the order written from address start on."""
    return [words[(start + i) % len(words)] for i in range(len(words))]


# Half-weight pairs give exactly -32768 from a run of -32768 without saturating; full-weight pairs saturate.
def extreme_phases(rng):
    phases = []
    for p in range(32):
        if p < 8:
            phases.append([16384, 16384] + [0] * 14)
        elif p < 16:
            phases.append([32767, 32767] + [0] * 14)
        else:
            phases.append([rng.randint(-4096, 4095) for _ in range(16)])
    return phases


def extreme_samples(rng, count):
    samples = []
    for index in range(EXTREME_SAMPLES):
        value = -32768 if (index // 8) % 2 == 0 else 32767
        samples.append(model.sample_data(value, value))
    return samples + random_samples(rng, count - EXTREME_SAMPLES)


def reconfig_blocks(old_memory, l, m, new_memory, start, samples, extreme, rev="a0"):
    """Blocks after CTRL = 0, a rewrite of the coefficients from address start on, RATIO and CTRL = 1."""
    memory = old_memory + [None] * (128 - len(old_memory))
    writes = [(model.CTRL, 0)] + model.coefficient_writes(rotate(new_memory, start), start)
    writes += [(model.RATIO, model.ratio_data(l, m)), (model.CTRL, 1)]
    carrier = model.Carrier(taps=16, rev=rev, memory=memory)
    carrier.feed(model.config_packet(writes) + [model.sample_word(*model.unpack_sample(s)) for s in samples])
    saturated = [n for n, flag in enumerate(carrier.saturated) if flag]
    if extreme:
        if not saturated or -32768 not in [v for pair in carrier.outputs for v in pair]:
            raise RuntimeError("extreme segment lacks saturation or -32768")
        if max(model.ratio_position(n, l, m)[0] for n in saturated) >= EXTREME_SAMPLES + 16:
            raise RuntimeError("saturation after the extreme samples")
    elif saturated:
        raise RuntimeError("unexpected saturation")
    return carrier.blocks


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(20261225)
    params = []
    for k, (rate, l, m) in enumerate(CARRIERS):
        memory = model.coefficient_words(random_phases(rng, l))
        pace = round(rate * 1e6 * CORE_PERIOD_NS * 1e-9 * PACE_ONE)

        segments = []
        lengths = [int(rate * FIRST_SEGMENT_US) + 8] + [int(rate * SEGMENT_US) + 8] * (SEGMENTS - 1)
        for index, length in enumerate(lengths):
            segment = random_samples(rng, length)
            segments.append((segment, segment_blocks(memory, l, m, segment, index == 0),
                             segment_blocks(memory, l, m, segment, index == 0, "b1")))

        new_l, new_m, start = RECONFIG[k]
        if k == 3:
            new_memory = model.coefficient_words(extreme_phases(rng))
            segment = extreme_samples(rng, int(rate * RECONFIG_US))
        else:
            new_memory = model.coefficient_words(random_phases(rng, new_l))
            segment = random_samples(rng, int(rate * RECONFIG_US))
        segments.append((segment, reconfig_blocks(memory, new_l, new_m, new_memory, start, segment, k == 3),
                         reconfig_blocks(memory, new_l, new_m, new_memory, start, segment, k == 3, "b1")))

        samples = []
        blocks = []
        blocks_b1 = []
        table = []
        for segment, segment_blocks_list, segment_blocks_b1 in segments:
            table += [len(samples), len(blocks)]
            samples += segment
            blocks += segment_blocks_list
            blocks_b1 += segment_blocks_b1
        table += [len(samples), len(blocks)]
        words = [word for block in blocks for word in block]
        words_b1 = [word for block in blocks_b1 for word in block]
        if len(words_b1) != len(words):
            raise RuntimeError("carrier %d has another block count in B1" % k)

        # Blocks are found again after a drop by their contents, so they must differ (the extreme segment aside)
        reset_blocks = blocks[:table[2 * SEGMENTS + 1]]
        if len(set(tuple(b) for b in reset_blocks)) != len(reset_blocks):
            raise RuntimeError("carrier %d repeats a block" % k)
        if len(samples) > MAX_SAMPLES or len(words) > MAX_BLOCK_WORDS:
            raise RuntimeError("carrier %d does not fit the testbench memories" % k)

        write_hex("car%d_coefs.hex" % k, memory, 16)
        write_hex("car%d_reconfig.hex" % k, rotate(new_memory, start), 16)
        write_hex("car%d_samples.hex" % k, samples, 8)
        write_hex("car%d_blocks.hex" % k, words, 8)
        b1_name = "car%d_blocks_b1.hex" % k
        if words_b1 != words:
            write_hex(b1_name, words_b1, 8)
        elif os.path.exists(os.path.join(OUT, b1_name)):
            os.remove(os.path.join(OUT, b1_name))
        write_hex("car%d_segments.hex" % k, table, 8)
        row = [l, m, pace, len(memory), SEGMENTS, len(samples), len(blocks), 0, new_l, new_m, start, len(new_memory)]
        params += row + [0] * (PARAM_WORDS - len(row))
        changed = sum(1 for a0, b1 in zip(blocks, blocks_b1) if a0 != b1)
        print("carrier %d: L/M %d/%d, %.2f Msps in, %d samples, %d blocks, %d differ in B1"
              % (k, l, m, rate, len(samples), len(blocks), changed))
    write_hex("params.hex", params, 8)


if __name__ == "__main__":
    main()
