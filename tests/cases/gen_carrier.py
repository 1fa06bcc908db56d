"""Generates tests/cases/carrier/ (stimulus and expected words for tb/iqp_carrier_tb.sv); run with python3."""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import iqp_model as m  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "carrier"

# Stimulus entries are 10 hex digits: kind, then {tlast, tuser}, then 32 data bits.
# Stimulus entry kinds
WORD = 0x0
IDLE = 0x1
CHECK = 0x2
GRANT = 0x3
CFG_READY = 0x4
RESET = 0x5
PHASE = 0x6
STALL = 0x7
END = 0xF

NO_LIMIT = 0xFFFF

# Grant modes
GRANT_OFF = 0
GRANT_ALWAYS = 1
GRANT_PERIODIC = 2
GRANT_RANDOM = 3
GRANT_RAW = 0x10

# Expected entries are 11 hex digits: kind, then 40 bits (a block word, or cfg_addr and cfg_data).
# Expected entry kinds
EXPECT_WORD = 0x0
EXPECT_PHASE = 0x1
EXPECT_FORWARD = 0x2
EXPECT_END = 0xF

CORE_MHZ = 1000.0 / 0.9434
SETTLE = 96


class Case:
    """One bench run: stimulus entries next to the models that predict its output."""

    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.random = random.Random(seed)
        self.stimulus = []
        self.phases = []
        self.memory = [None] * m.COEF_WORDS
        self.new_phase()

    def new_phase(self):
        if self.phases:
            self.stimulus.append((PHASE, 0, 0))
            self.memory = self.phases[-1]["a0"].memory
        self.phases.append({"a0": m.Carrier(self.taps, "a0", self.memory),
                            "b1": m.Carrier(self.taps, "b1", self.memory)})

    @property
    def model(self):
        return self.phases[-1]["a0"]

    def word(self, word):
        self.stimulus.append((WORD, (word.last << 1) | word.user, word.data))
        for carrier in self.phases[-1].values():
            carrier.push(word)

    def words(self, words):
        for word in words:
            self.word(word)

    def config(self, writes, address_high=0):
        self.words(m.config_packet(writes, address_high))

    def idle(self, cycles):
        while cycles > 0:
            self.stimulus.append((IDLE, 0, min(cycles, 0xFFFF)))
            cycles -= 0xFFFF

    def check(self, expected, mask=0xF, settle=SETTLE):
        self.stimulus.append((CHECK, 0, (settle << 16) | (mask << 4) | expected))

    def check_model(self, mask=0xF, settle=SETTLE):
        self.check(self.model.status & mask, mask, settle)

    def grant(self, mode, value=0, duration=0):
        self.stimulus.append((GRANT, 0, (duration << 16) | (value << 8) | mode))

    def cfg_ready(self, mode, longest=0):
        self.stimulus.append((CFG_READY, 0, (longest << 8) | mode))

    def stall_limit(self, cycles=NO_LIMIT):
        """Longest wait allowed for each following stream word."""
        self.stimulus.append((STALL, 0, cycles))

    def reset(self, earliest, span):
        self.stimulus.append((RESET, 0, (span << 16) | earliest))

    # building blocks

    def program(self, l, mm, phases, enable=True, address_high=0, start=0, interleave=False):
        """Coefficients, ratio and enable; words before address 0 (from start on) are noise."""
        words = m.coefficient_words(phases, self.taps)
        if self.taps == 12:
            # Field 3 is not read at 12 taps, so it carries noise here.
            words = [word | (self.random.getrandbits(16) << 48) for word in words]
        if start:
            words = [self.random.getrandbits(64) for _ in range(m.COEF_WORDS - start)] + words
        writes = m.coefficient_writes(words, start)
        if interleave:
            # Other writes between the two halves of a word leave the half select alone.
            others = [(m.RATIO, m.ratio_data(l, mm)), (m.FLAGS_CLEAR, 0), (m.CTRL, 0),
                      (0x100 | self.random.getrandbits(8), self.random.getrandbits(32))]
            for position in sorted(self.random.sample(range(len(words)), min(3, len(words))), reverse=True):
                writes.insert(2 + 2 * position, self.random.choice(others))
        writes += [(m.RATIO, m.ratio_data(l, mm))]
        if enable:
            writes += [(m.CTRL, 1)]
        self.config(writes, address_high)

    def coefficients(self, l, kind="random"):
        """l phases of TAPS coefficients that never saturate (sum of magnitudes below 1.0)."""
        taps = self.taps
        phases = []
        for p in range(l):
            if kind == "lowpass":
                raw = []
                for k in range(taps):
                    t = k - (taps - 1) / 2 - p / l
                    window = 0.54 - 0.46 * math.cos(2 * math.pi * (k + 0.5 - p / l) / taps)
                    raw.append(window * (1.0 if t == 0 else math.sin(math.pi * 0.45 * t) / (math.pi * 0.45 * t)))
            else:
                raw = [self.random.uniform(-1, 1) for _ in range(taps)]
            scale = self.random.uniform(0.55, 0.98) * 32767 / sum(abs(v) for v in raw)
            phases.append([int(round(v * scale)) for v in raw])
        return phases

    def samples(self, count, amplitude_bits=None):
        """Random I/Q with an amplitude that steps every few samples, so exponents vary."""
        words = []
        bits = amplitude_bits
        for index in range(count):
            if amplitude_bits is None and index % 10 == 0:
                bits = self.random.choice([6, 8, 9, 10, 12, 13, 14, 15, 15, 16])
            limit = (1 << (bits - 1)) - 1
            words.append(m.sample_word(self.random.randint(-limit, limit), self.random.randint(-limit, limit)))
        return words

    def stream(self, count, gap=0.0, amplitude_bits=None):
        """count samples, one every gap cycles on average (0: never stalled)."""
        position = 0.0
        for word in self.samples(count, amplitude_bits):
            self.word(word)
            if gap > 1:
                before = int(position)
                position += gap
                self.idle(int(position) - before - 1)

    def samples_before_disable(self, l, mm, count, margin=6):
        """A sample count near count whose output count leaves at least margin outputs after the last whole block.

        Outputs still in the pipeline at a disable are discarded, so the last whole block
        before a disable must not depend on them.
        """
        inputs = self.model.inputs
        while (m.outputs_for_inputs(inputs + count, l, mm) % m.BLOCK_SAMPLES) < margin:
            count += 1
        return count

    def write(self):
        taps = "" if self.taps == 16 else "_t%d" % self.taps
        stimulus = ["// %s stimulus" % self.name]
        for kind, flags, data in self.stimulus + [(END, 0, 0)]:
            stimulus.append("%x%x%08x" % (kind, flags, data & 0xFFFF_FFFF))
        (OUTPUT / ("%s%s_stim.hex" % (self.name, taps))).write_text("\n".join(stimulus) + "\n")

        files = {"a0": "%s%s_expect.hex" % (self.name, taps), "b1": "%s%s_expect_b1.hex" % (self.name, taps)}
        texts = {}
        for rev in ("a0", "b1"):
            lines = ["// %s expected blocks and forwarded writes, revision %s" % (self.name, rev.upper())]
            for index, phase in enumerate(self.phases):
                carrier = phase[rev]
                if index:
                    lines.append("%x%010x" % (EXPECT_PHASE, 0))
                for word in carrier.block_stream():
                    lines.append("%x%010x" % (EXPECT_WORD, word))
                for address, data in carrier.forwarded:
                    lines.append("%x%02x%08x" % (EXPECT_FORWARD, address, data))
            lines.append("%x%010x" % (EXPECT_END, 0))
            texts[rev] = "\n".join(lines[1:])
            if rev == "a0" or texts["b1"] != texts["a0"]:
                (OUTPUT / files[rev]).write_text("\n".join(lines) + "\n")
        if texts["b1"] != texts["a0"] and self.name != "saturation":
            raise SystemExit("%s: revisions differ outside the saturation case" % self.name)
        blocks = sum(len(phase["a0"].blocks) for phase in self.phases)
        print("%-12s taps %d: %6d stimulus entries, %4d blocks, %3d forwarded writes"
              % (self.name, self.taps, len(self.stimulus), blocks,
                 sum(len(phase["a0"].forwarded) for phase in self.phases)))


def workload(taps):
    case = Case("workload", taps, 100 + taps)
    case.grant(GRANT_ALWAYS)
    case.cfg_ready(1)
    case.program(1, 1, case.coefficients(1, "lowpass"))
    case.stream(12)
    case.stall_limit(3)
    case.stream(12 * (200 if taps == 16 else 100) - 12)
    case.check(0, 0xF)
    return case


def ratios(taps):
    case = Case("ratios", taps, 200 + taps)
    case.grant(GRANT_RANDOM, 60)
    case.cfg_ready(1)
    plan = [(2, 1, 60), (4, 3, 60), (32, 1, 5), (1, 3, 130), (32, 255, 300), (3, 3, 40), (7, 255, 900), (5, 7, 80),
            (1, 1, 40)]
    for index, (l, mm, count) in enumerate(plan):
        phases = case.coefficients(l)
        last = index == len(plan) - 1
        if index:
            # Coefficient writes follow the disable at once, while the FIR may still read.
            # COEF_ADDR and FLAGS_CLEAR never wait, and COEF_DATA waits at most 16 cycles.
            case.stall_limit(16)
            case.config([(m.CTRL, 0)])
            case.stall_limit(3)
            case.config([(m.COEF_ADDR, 0), (m.FLAGS_CLEAR, 0)])
            case.stall_limit(16)
        case.program(l, mm, phases, enable=False, address_high=case.random.getrandbits(23) if index % 2 else 0,
                     start=125 if last else 0, interleave=True)
        case.stall_limit()
        case.stream(4)
        # A disabled resampler takes every sample at once.
        case.stall_limit(0)
        case.stream(20)
        case.stall_limit()
        case.config([(m.CTRL, 1)])
        # At high ratios one input makes many outputs, and those not yet started at a disable are lost
        # too. Inputs taken into the stream buffers wait their turn, so the stream pauses long enough
        # for four inputs' outputs.
        drain = 0 if l <= 2 * mm else 16 * -(-l // mm) + 64
        count = count if last else case.samples_before_disable(l, mm, count)
        case.stream(count)
        if not last and mm <= 8 * l:
            # A disable and enable back to back, with outputs in flight, restarts the count and history.
            case.idle(drain)
            case.config([(m.CTRL, 0), (m.CTRL, 1)])
            case.stream(case.samples_before_disable(l, mm, max(30 * mm // l, 2)))
            case.idle(drain)
    case.check_model()
    return case


def grants(taps):
    case = Case("grants", taps, 300 + taps)
    case.cfg_ready(1)
    case.grant(GRANT_PERIODIC, 7)
    case.program(2, 1, case.coefficients(2, "lowpass"))
    gap = CORE_MHZ / 122.88
    case.stream(250, gap)
    for off, period in ((900, 6), (1300, 7), (700, 5), (1100, 7)):
        case.grant(GRANT_OFF, 0, off)
        case.stream(int(off / gap) + 8, gap)
        case.grant(GRANT_ALWAYS | GRANT_RAW)
        case.stream(40, gap)
        case.grant(GRANT_PERIODIC, period)
        case.stream(120, gap)
    case.check(0, 0xF)
    return case


def overflow(taps):
    case = Case("overflow", taps, 400 + taps)
    case.cfg_ready(1)
    case.grant(GRANT_ALWAYS)
    case.program(1, 1, case.coefficients(1))
    case.stream(12)
    # A full block FIFO drops blocks and never holds back the stream.
    case.stall_limit(3)
    case.stream(12 * 19)
    case.check(0, 0xF)
    stop = int(5000 / 0.9434)
    case.grant(GRANT_OFF, 0, stop)
    case.stream(12 * 95)
    case.check(m.FLAG_OVERFLOW, m.FLAG_OVERFLOW, 8)
    case.stream(12 * 30)
    case.grant(GRANT_ALWAYS)
    case.stream(12 * 12)
    case.config([(m.FLAGS_CLEAR, m.FLAG_OVERFLOW)])
    case.check(0, 0xF)
    case.stream(12 * 6)

    # Full FIFO with one block freed at a time, at a phase that steps through the block period,
    # so that room appears while an incoming block is being dropped.
    case.grant(GRANT_OFF)
    case.stream(12 * 70)
    for _ in range(72):
        case.stream(25)
        case.idle(case.random.randint(0, 3))
        case.grant(GRANT_ALWAYS, 0, 7)
    case.grant(GRANT_ALWAYS)
    case.stream(12 * 10)
    case.check(m.FLAG_OVERFLOW, m.FLAG_OVERFLOW)
    return case


def coefwrite(taps):
    case = Case("coefwrite", taps, 500 + taps)
    case.cfg_ready(1)
    case.grant(GRANT_RANDOM, 50)
    case.program(1, 1, case.coefficients(1))
    case.stream(12 * 6 + 3)
    case.check(0, 0xE)
    # Rejected writes are consumed at once, so ratio 1 keeps taking a sample every 4 cycles.
    case.stall_limit(3)
    case.config([(m.COEF_ADDR, 2), (m.COEF_DATA, 0x7FFF_7FFF)])
    case.stream(5)
    case.config([(m.COEF_DATA, 0x7FFF_7FFF), (m.RATIO, m.ratio_data(2, 1))])
    case.stream(12 * 4)
    case.stall_limit()
    case.check_model(0xE)
    case.config([(m.FLAGS_CLEAR, m.FLAG_REJECTED)])
    case.check(0, 0xE)
    case.stream(case.samples_before_disable(1, 1, 12 * 4))
    # COEF_ADDR was written while enabled; the rejected COEF_DATA must not have moved the half.
    word = m.coefficient_words(case.coefficients(1), taps)[2]
    case.config([(m.CTRL, 0), (m.COEF_DATA, word & 0xFFFF_FFFF), (m.COEF_DATA, word >> 32), (m.CTRL, 1)])
    case.stream(12 * 6)
    case.check_model(0xE)
    return case


def config(taps):
    case = Case("config", taps, 600 + taps)
    case.grant(GRANT_RANDOM | GRANT_RAW, 70)
    case.cfg_ready(3, 40)
    case.program(1, 1, case.coefficients(1))
    rand = case.random
    for _ in range(24):
        address = 0x100 | rand.getrandbits(8)
        data = rand.getrandbits(32)
        packet = m.config_packet([(address, data)], rand.getrandbits(23) if rand.random() < 0.5 else 0)
        case.word(packet[0])
        # tlast on a sample word is ignored
        for word in case.samples(rand.choice([0, 0, 1, 3])):
            case.word(m.StreamWord(word.data, 0, rand.getrandbits(1)))
        case.word(packet[1])
        case.stream(rand.randint(0, 6))
    case.config([(0x100 | rand.getrandbits(8), rand.getrandbits(32)) for _ in range(12)])
    case.stream(12 * 2)
    case.check(0, 0xE)

    errors = [
        m.config_packet([(0x05, 1)]),
        m.config_packet([(0x80, 0)]),
        m.config_packet([(0xFF, 0)], 0x40_0000),
        [m.StreamWord(0x101, 1, 1)],
        [m.StreamWord(m.CTRL, 1, 1)],
    ]
    for error in errors:
        case.words(error)
        case.stream(9)
        case.check_model(0xE)
        case.config([(m.FLAGS_CLEAR, m.FLAG_CONFIG)])
        case.stream(3)
        case.check(0, 0xE)

    # Each flag is cleared by its own bit alone
    case.config([(0x7F, 0), (m.RATIO, m.ratio_data(2, 1))])
    case.stream(4)
    case.check_model()
    case.config([(m.FLAGS_CLEAR, 0xF & ~m.FLAG_CONFIG)])
    case.check(m.FLAG_CONFIG, 0xF)
    case.config([(m.FLAGS_CLEAR, m.FLAG_CONFIG), (m.COEF_DATA, 0)])
    case.check(m.FLAG_REJECTED, 0xF)
    case.config([(m.FLAGS_CLEAR, 0xF & ~m.FLAG_REJECTED)])
    case.check(m.FLAG_REJECTED, 0xF)
    case.config([(m.FLAGS_CLEAR, m.FLAG_REJECTED)])
    case.check(0, 0xF)

    # Forwarded writes with the packet ended on an address word in between
    case.config([(0x1A5, 0x1234_5678), (0x1A6, 0x9ABC_DEF0)])
    case.words([m.StreamWord(0x1A7, 1, 1)])
    case.config([(0x1A8, 0x0F0F_0F0F)])
    case.stream(case.samples_before_disable(1, 1, 20))
    case.check_model()
    case.config([(m.FLAGS_CLEAR, m.FLAG_CONFIG)])
    case.check(0, 0xF)

    # Bad ratios while disabled
    case.config([(m.CTRL, 0)])
    for l, mm in ((0, 1), (33, 1), (63, 4), (5, 0)):
        case.config([(m.RATIO, m.ratio_data(l, mm))])
        case.check_model(0xE)
        case.config([(m.FLAGS_CLEAR, m.FLAG_CONFIG)])
    case.check(0, 0xE)

    # Unused register bits are ignored
    words = m.coefficient_words(case.coefficients(2), taps)
    writes = [(m.COEF_ADDR, 0xFFFF_FF80)]
    for word in words:
        writes += [(m.COEF_DATA, word & 0xFFFF_FFFF), (m.COEF_DATA, word >> 32)]
    writes += [(m.RATIO, m.ratio_data(2, 3) | 0xFFFF_00C0), (m.CTRL, 0x8000_0001)]
    case.config(writes)
    case.stream(12 * 3)
    case.config([(0x0FE, 0)])
    case.config([(m.FLAGS_CLEAR, 0xFFFF_FFF0)])
    case.check_model()
    case.config([(m.FLAGS_CLEAR, 0xFFFF_FFF2)])
    case.check(0, 0xF)
    case.cfg_ready(1)
    case.config([(0x1FF, 0xFFFF_FFFF), (0x100, 0)])
    case.stream(12 * 2)
    return case


def saturation(taps):
    case = Case("saturation", taps, 700 + taps)
    case.grant(GRANT_ALWAYS)
    case.cfg_ready(1)
    unity = [[16384, 16384] + [0] * (taps - 2)]
    case.program(1, 1, unity)
    low = -32768
    pattern = []
    for block in range(6):
        values = []
        for index in range(12):
            i = case.random.randint(-3000, 3000)
            q = case.random.randint(-3000, 3000)
            if block in (1, 3) and index in (4, 5):
                i = low
            if block in (2, 3) and index in (8, 9):
                q = low
            if block == 4 and index in (0, 1, 10, 11):
                i = q = low
            if block == 5 and index in (3, 4):
                i, q = 32767, low
            values.append(m.sample_word(i, q))
        pattern += values
    case.words(pattern)
    case.check(0, 0xF)
    double = [[32767, 32767] + [0] * (taps - 2)]
    case.config([(m.CTRL, 0)])
    case.program(1, 1, double)
    case.words(case.samples(12 * 2, 10))
    case.check(0, 0xF)
    case.words([m.sample_word(30000, -30000), m.sample_word(30000, -30000)] + case.samples(12 * 2, 12))
    case.check(m.FLAG_SATURATION, 0xF)
    case.config([(m.FLAGS_CLEAR, m.FLAG_SATURATION)])
    case.check(0, 0xF)
    case.words([m.sample_word(-30000, 20000), m.sample_word(-30000, 20000)] + case.samples(12 * 2, 12))
    case.check(m.FLAG_SATURATION, 0xF)
    return case


def reset(taps):
    case = Case("reset", taps, 800 + taps)
    case.grant(GRANT_RANDOM, 60)
    case.cfg_ready(1)
    plan = [
        (1, 1, 600, (400, 1800)),
        (2, 1, 300, (100, 700)),
        (4, 3, 500, (2, 600)),
        (1, 3, 900, (1500, 1000)),
        (1, 1, 200, (30, 1200)),
        (5, 7, 400, None),
    ]
    for index, (l, mm, count, window) in enumerate(plan):
        if index:
            case.new_phase()
        if window:
            case.reset(*window)
        if index == 4:
            case.config([(0x1C0 + n, case.random.getrandbits(32)) for n in range(6)])
            case.cfg_ready(3, 60)
        case.program(l, mm, case.coefficients(l), interleave=True)
        case.stream(count)
        if index == 4:
            case.cfg_ready(1)
    case.check_model()
    return case


CASES = [workload, ratios, grants, overflow, coefwrite, config, saturation, reset]

# Cases also made at 12 taps, for tests/run_taps12.sh
CASES_TAPS12 = [workload, ratios, coefwrite, saturation]


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for old in OUTPUT.glob("*.hex"):
        old.unlink()
    for taps, builds in ((16, CASES), (12, CASES_TAPS12)):
        for build in builds:
            case = build(taps)
            for phase in case.phases:
                for carrier in phase.values():
                    if carrier.rev == "a0" and case.name != "saturation":
                        assert (-32768 not in [v for pair in carrier.outputs for v in pair]), case.name
            case.write()


if __name__ == "__main__":
    main()
