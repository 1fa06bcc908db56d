"""Generates tests/cases/top/: the top testbench's carrier streams and the model's expected blocks."""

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

# Segment 0 serves the runs without a core reset; every core reset starts the next segment.
FIRST_SEGMENT_US = 16.0
SEGMENT_US = 1.6
SEGMENTS = 41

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


def segment_blocks(memory, l, m, samples, first):
    writes = []
    if first:
        writes += model.coefficient_writes(memory[:4 * l])
    writes += [(model.RATIO, model.ratio_data(l, m)), (model.CTRL, 1)]
    stream = model.config_packet(writes) + [model.sample_word(*model.unpack_sample(s)) for s in samples]
    carrier = model.Carrier(taps=16, memory=None if first else memory + [None] * (128 - len(memory)))
    carrier.feed(stream)
    if carrier.status:
        raise RuntimeError("unexpected status %x" % carrier.status)
    return carrier.blocks


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(20261225)
    params = []
    for k, (rate, l, m) in enumerate(CARRIERS):
        memory = model.coefficient_words(random_phases(rng, l))
        per_cycle = rate * 1e6 * CORE_PERIOD_NS * 1e-9
        pace = round(per_cycle * PACE_ONE)

        lengths = [int(rate * FIRST_SEGMENT_US) + 8] + [int(rate * SEGMENT_US) + 8] * (SEGMENTS - 1)
        samples = []
        words = []
        table = []
        for index, length in enumerate(lengths):
            segment = random_samples(rng, length)
            blocks = segment_blocks(memory, l, m, segment, index == 0)
            table += [len(samples), len(words) // model.BLOCK_WORDS]
            samples += segment
            words += [word for block in blocks for word in block]
        table += [len(samples), len(words) // model.BLOCK_WORDS]

        if len(samples) > MAX_SAMPLES or len(words) > MAX_BLOCK_WORDS:
            raise RuntimeError("carrier %d does not fit the testbench memories" % k)
        if len(set(tuple(words[i:i + 7]) for i in range(0, len(words), 7))) * 7 != len(words):
            raise RuntimeError("carrier %d repeats a block" % k)

        write_hex("car%d_coefs.hex" % k, memory, 16)
        write_hex("car%d_samples.hex" % k, samples, 8)
        write_hex("car%d_blocks.hex" % k, words, 8)
        write_hex("car%d_segments.hex" % k, table, 8)
        row = [l, m, pace, len(memory), SEGMENTS, len(samples), len(words) // model.BLOCK_WORDS]
        params += row + [0] * (PARAM_WORDS - len(row))
        print("carrier %d: L/M %d/%d, %.2f Msps in, %d samples, %d blocks"
              % (k, l, m, rate, len(samples), len(words) // model.BLOCK_WORDS))
    write_hex("params.hex", params, 8)


if __name__ == "__main__":
    main()
