#!/usr/bin/env python3
# Ajuga-TRK model case generator

# This generator works sample by sample, with one NCO that steps every sample and
# evaluates each tap at the NCO phase minus the tap delay. The model works block by
# block with a virtual start state, so the two only agree if both follow the
# specification. Run it from any folder; it rewrites every *.case beside itself, for the
# LANES of the model package.

import math
import os
import random
import re
from fractions import Fraction

MASK32 = (1 << 32) - 1
PERIOD = 2046 << 32


def model_lanes():
    """LANES as the model package sets it"""
    folder = os.path.dirname(os.path.abspath(__file__))
    package = os.path.join(folder, "..", "..", "model", "ajuga_model_pkg.sv")
    with open(package) as source:
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", source.read())
    assert found, "no LANES in " + package
    return int(found.group(1))


LANES = model_lanes()
assert LANES in (8, 16), LANES
CHANNELS_PER_ENGINE = 2 * LANES
CHANNELS = 4 * LANES
BEATS_PER_BLOCK = LANES // 4
BLOCKS_PER_LINE = 16 // LANES

# tables as printed in the specification
COS = [7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7]
SIN = [1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1]
ANGLES = [536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
          5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861]

# check the printed tables against their formulas
for h in range(16):
    assert COS[h] == round(7 * math.cos(2 * math.pi * (h + 0.5) / 16))
    assert SIN[h] == round(7 * math.sin(2 * math.pi * (h + 0.5) / 16))
for i in range(16):
    assert ANGLES[i] == round(2 ** 32 * math.atan(2.0 ** -i) / (2 * math.pi))

PILOT_DELAYS = list(range(-7, 8))
DATA_DELAYS = [-4, 0, 4]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def nearest(numerator, denominator):
    """numerator / denominator rounded to nearest, ties away from zero"""
    value = Fraction(numerator, denominator)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def write_count(time):
    """W once time beats are in, the buffer writing lines of four beats"""
    return (time // 4) * BLOCKS_PER_LINE


# Loop arithmetic

def mul(gain, value):
    return nearest(signed(gain, 32) * signed(value, 32), 1 << 16) & MASK32


def cordic(p_i, p_q):
    x, y, z = signed(p_i, 32), signed(p_q, 32), 0
    if x < 0:
        x, y, z = signed(-x, 32), signed(-y, 32), 1 << 31
    for i in range(16):
        if y >= 0:
            x, y, z = signed(x + (y >> i), 32), signed(y - (x >> i), 32), (z + ANGLES[i]) & MASK32
        else:
            x, y, z = signed(x - (y >> i), 32), signed(y + (x >> i), 32), (z - ANGLES[i]) & MASK32
    return z


def phase_disc(z):
    return nearest(signed(z, 32), 1 << 16) & 0xFFFF


def magnitude(value_i, value_q):
    big, small = max(abs(value_i), abs(value_q)), min(abs(value_i), abs(value_q))
    return big + ((small + 1) >> 1)


def dll(early, late):
    m_early, m_late = magnitude(*early), magnitude(*late)
    if m_early + m_late == 0:
        return 0
    return nearest((m_early - m_late) * (1 << 16), m_early + m_late)


def loop_update(sums, ended, words, staged, gains):
    """Returns words 4 to 6 after the update of integration `ended`."""
    k1, k2, k3, f1, f2, kd, kca, carrier_base, code_base = gains
    target = (ended + 2) & 0xFFFF
    prompt, early, late = sums[7], sums[3], sums[11]
    pd = phase_disc(cordic(*prompt))
    fd = (pd - (words[5] & 0xFFFF)) & 0xFFFF
    pd32 = signed(pd, 16) & MASK32
    fd32 = signed(fd, 16) & MASK32
    i1, i2, aid = words[6] & MASK32, words[6] >> 32, words[5] >> 32
    i2 = (i2 + mul(k3, pd32) + mul(f2, fd32)) & MASK32
    i1 = (i1 + i2 + mul(k2, pd32) + mul(f1, fd32)) & MASK32
    if (staged >> 32) & 0xFFFF == target:
        aid = staged & MASK32
    nomega = (carrier_base + aid + i1 + mul(k1, pd32)) & MASK32
    discriminator = dll(early, late) & MASK32
    nrate = (code_base + mul(kca, (nomega - carrier_base) & MASK32) + mul(kd, discriminator)) & MASK32
    return [nomega | nrate << 32, pd | target << 16 | aid << 32, i1 | i2 << 32]


# Channel state words

def state_words(theta=0, omega=0, chip=0, frac=0, rate=1 << 29, ovl=0, sym=0, sper=0, iper=0,
                length=1, k=0, block=0, nomega=0, nrate=0, pd=0, tag=None, aid=0, i1=0, i2=0,
                said=0, sfrom=0, slen=0, sat=0):
    if tag is None:
        tag = (k + 0x8000) & 0xFFFF
    return [
        (theta & MASK32) | (omega & MASK32) << 32,
        frac | rate << 32,
        chip | ovl << 11 | sym << 22 | sper << 33 | iper << 36 | length << 42 | k << 48,
        block,
        (nomega & MASK32) | (nrate & MASK32) << 32,
        (pd & 0xFFFF) | tag << 16 | (aid & MASK32) << 32,
        (i1 & MASK32) | (i2 & MASK32) << 32,
        (said & MASK32) | sfrom << 32 | slen << 48 | sat << 54,
    ]


# Sample-by-sample channel

class Channel:
    def __init__(self, case, ch, words, start_time):
        self.case, self.ch, self.antenna = case, ch, ch // CHANNELS_PER_ENGINE
        self.words = list(words)
        self.start_time = start_time
        sat = (words[7] >> 54) & 15
        self.pilot, self.data, self.overlay, self.symbols = case.satellites[sat]
        self.length_overlay = case.overlay_length[sat]
        self.gains = list(case.gains)

    def staged_at(self, block):
        value = self.words[7]
        for time, word in self.case.word7_writes[self.ch]:
            if time > self.start_time and write_count(time) <= block:
                value = word
        return value

    def run(self, end_time):
        """Dumps with the words the model holds after each, up to end_time beats."""
        w = self.words
        theta, omega = w[0] & MASK32, w[0] >> 32
        phase, rate = (w[2] & 0x7FF) << 32 | (w[1] & MASK32), w[1] >> 32
        ovl, sym, sper = (w[2] >> 11) & 0x7FF, (w[2] >> 22) & 0x7FF, (w[2] >> 33) & 7
        iper, length, k = (w[2] >> 36) & 63, (w[2] >> 42) & 63, w[2] >> 48
        j = LANES * (w[3] & MASK32)
        image = list(w)
        stream = self.case.stream[self.antenna]
        sums = [[0, 0] for _ in range(18)]
        first = True
        dumps = []
        pending = None
        epoch_bits = None

        def epoch_table():
            result = {}
            for epoch in (-1, 0, 1):
                turn = sper + epoch
                symbol = (sym + (turn == 5) - (turn == -1)) % 2048
                result[epoch] = (self.overlay[(ovl + epoch) % self.length_overlay],
                                 self.symbols[symbol])
            return result

        while (j // 4) < min(len(stream), end_time):
            if epoch_bits is None:
                epoch_bits = epoch_table()

            # wipe the carrier
            byte = (stream[j // 4] >> (8 * (j % 4))) & 0xFF
            value_i, value_q = signed(byte >> 4, 4), signed(byte, 4)
            h = theta >> 28
            wiped_i = value_i * COS[h] + value_q * SIN[h]
            wiped_q = value_q * COS[h] - value_i * SIN[h]

            # every tap sees the replica at its delay from this sample
            for index, delay in enumerate(PILOT_DELAYS + DATA_DELAYS):
                tap_phase = phase - delay * rate
                epoch = 1 if tap_phase >= PERIOD else -1 if tap_phase < 0 else 0
                chip = (tap_phase - epoch * PERIOD) >> 32
                overlay_bit, symbol_bit = epoch_bits[epoch]
                if index < 15:
                    bit = self.pilot[chip] ^ overlay_bit
                else:
                    bit = self.data[chip] ^ symbol_bit
                sign = 1 - 2 * bit
                sums[index][0] += sign * wiped_i
                sums[index][1] += sign * wiped_q

            # step the NCO by one sample
            theta = (theta + omega) & MASK32
            phase += rate
            j += 1
            if phase >= PERIOD:
                phase -= PERIOD
                ovl = (ovl + 1) % self.length_overlay
                sym = (sym + (sper == 4)) % 2048
                sper = (sper + 1) % 5
                epoch_bits = None
                if (iper + 1) & 63 == length:
                    block = (j - 1) // LANES
                    totals = [[signed(s[0], 28), signed(s[1], 28)] for s in sums]
                    beats = [self.ch | k << 16 | (j & MASK32) << 32, theta | (phase & MASK32) << 32]
                    beats += [(t[0] & MASK32) | (t[1] & MASK32) << 32 for t in totals]
                    ended = k
                    k = (k + 1) & 0xFFFF
                    iper = 0
                    staged = self.staged_at(block)
                    if not first:
                        assert (image[5] >> 16) & 0xFFFF == k
                        omega, rate = image[4] & MASK32, image[4] >> 32
                    first = False
                    if (staged >> 48) & 63 and (staged >> 32) & 0xFFFF == k:
                        length = (staged >> 48) & 63
                    image[4:7] = loop_update(totals, ended, image, staged, self.gains)
                    sums = [[0, 0] for _ in range(18)]
                    pending = (block, beats, list(image[4:7]))
                else:
                    iper = (iper + 1) & 63

            # the model holds the state of the block after the boundary
            if pending is not None and j == LANES * (pending[0] + 1):
                words = [theta | omega << 32, (phase & MASK32) | rate << 32,
                         (phase >> 32) | ovl << 11 | sym << 22 | sper << 33 | iper << 36
                         | length << 42 | k << 48,
                         (j // LANES) & MASK32 | (image[3] >> 32) << 32] + pending[2]
                dumps.append((pending[0], pending[1], words))
                pending = None
        return dumps


# Case files

class Case:
    def __init__(self, name, title, seed=1):
        self.name = name
        self.lines = ["# Written by make_cases.py from the specification, do not edit",
                      "# " + title, "lanes %d" % LANES]
        self.random = random.Random(seed)
        self.satellites = {}
        self.overlay_length = {}
        self.gains = [0] * 9
        self.image = {}
        self.word7_writes = {}
        self.stream = [[], []]
        self.fed = 0
        self.noise_state = [seed * 2654435761 & MASK32 or 1, seed * 40503 + 7 & MASK32]

    def comment(self, text):
        self.lines.append("# " + text)

    def write(self, addr, data):
        self.lines.append("write %04x %08x" % (addr, data))
        if 0x1000 <= addr < 0x1400:
            ch, word, half = (addr >> 4) & 63, (addr >> 1) & 7, addr & 1
            old = self.image.setdefault(ch, [0] * 8)[word]
            if half:
                self.image[ch][word] = (old & MASK32) | data << 32
            else:
                self.image[ch][word] = (old & ~MASK32) | data
            if word == 7:
                self.word7_writes.setdefault(ch, []).append((self.fed, self.image[ch][7]))

    def satellite(self, sat, overlay_length, fixed=None):
        pilot = [self.random.getrandbits(1) for _ in range(2046)]
        data = [self.random.getrandbits(1) for _ in range(2046)]
        overlay = [self.random.getrandbits(1) for _ in range(2048)]
        symbols = [self.random.getrandbits(1) for _ in range(2048)]
        for (table, index), value in (fixed or {}).items():
            {"pilot": pilot, "data": data, "overlay": overlay, "symbols": symbols}[table][index] = value
        self.satellites[sat] = (pilot, data, overlay, symbols)
        self.overlay_length[sat] = overlay_length
        # unused chips 2046 and 2047 are set so that a read of them shows
        for base, bits in ((0x000, pilot + [1, 1]), (0x400, data + [1, 1]), (0x800, overlay),
                           (0xC00, symbols)):
            for word in range(32):
                value = sum(bits[64 * word + b] << b for b in range(64))
                self.write(base + sat * 64 + word * 2, value & MASK32)
                self.write(base + sat * 64 + word * 2 + 1, value >> 32)
        self.write(0x2020 + sat, overlay_length)

    def set_gains(self, gains):
        self.gains = list(gains)
        for index, value in enumerate(gains):
            self.write(0x2010 + index, value & MASK32)

    def set_words(self, ch, words):
        for word, value in enumerate(words):
            self.write(0x1000 + ch * 16 + word * 2, value & MASK32)
            self.write(0x1000 + ch * 16 + word * 2 + 1, value >> 32)

    def plan_write(self, time, addr, data):
        """Records a write that run_dumps puts in the case once time beats are fed."""
        ch, word, half = (addr >> 4) & 63, (addr >> 1) & 7, addr & 1
        assert 0x1000 <= addr < 0x1400 and word == 7 and time > self.fed
        old = self.image[ch][7]
        self.image[ch][7] = (old & MASK32) | data << 32 if half else (old & ~MASK32) | data
        self.word7_writes.setdefault(ch, []).append((time, self.image[ch][7]))

    def extend_stream(self, total):
        """Lays out the noise that feed_noise will give, up to total beats."""
        for a in (0, 1):
            state = self.noise_state[a] if len(self.stream[a]) == self.fed else self.stream[a][-1]
            while len(self.stream[a]) < total:
                state = xorshift(state)
                self.stream[a].append(state)

    def truncate_stream(self):
        for a in (0, 1):
            del self.stream[a][self.fed:]

    def feed_noise(self, count):
        """Feeds count beats to both antennas."""
        for a in (0, 1):
            self.lines.append("noise %d %d %08x" % (a, count, self.noise_state[a]))
            for _ in range(count):
                self.noise_state[a] = xorshift(self.noise_state[a])
                self.stream[a].append(self.noise_state[a])
        self.fed += count

    def feed_beats(self, beats_by_antenna):
        for a in (0, 1):
            self.lines.append("beats %d %d" % (a, len(beats_by_antenna[a])))
            self.lines.append(" ".join("%08x" % b for b in beats_by_antenna[a]))
            self.stream[a].extend(beats_by_antenna[a])
        self.fed += len(beats_by_antenna[0])

    def feed_to(self, time):
        if time > self.fed:
            self.feed_noise(time - self.fed)

    def expect_dump(self, ch, block, beats, words):
        """Checks that the dump waits for its last beat, then the dump and the words."""
        self.feed_to(BEATS_PER_BLOCK * (block + 1) - 1)
        self.lines.append("nodump %d" % ch)
        self.feed_to(BEATS_PER_BLOCK * (block + 1))
        self.lines.append("dump %d" % ch)
        for row in range(0, 20, 4):
            self.lines.append("  " + " ".join("%016x" % b for b in beats[row:row + 4]))
        for word in range(7):
            self.lines.append("word %d %d %016x" % (ch, word, words[word]))

    def save(self, folder):
        with open(os.path.join(folder, self.name + ".case"), "w") as out:
            out.write("\n".join(self.lines) + "\n")


def run_dumps(case, channels, count, writes=()):
    """Expects count dumps of each channel, with port writes (time, addr, data) on the way."""
    for time, addr, data in writes:
        case.plan_write(time, addr, data)

    # decide the stream far enough ahead, then feed it around the events
    total = case.fed
    while True:
        total += 4 * 4096
        case.extend_stream(total)
        results = {ch: channel.run(total) for ch, channel in channels.items()}
        if all(len(dumps) >= count for dumps in results.values()):
            break
    case.truncate_stream()
    events = [(time, 0, ("write", addr, data)) for time, addr, data in writes]
    events += [(BEATS_PER_BLOCK * (block + 1) - 1, 1, ("dump", ch, block, beats, words))
               for ch, dumps in results.items() for block, beats, words in dumps[:count]]
    for time, _, event in sorted(events):
        if event[0] == "write":
            case.feed_to(time)
            case.lines.append("write %04x %08x" % event[1:])
        else:
            case.expect_dump(*event[1:])
    return results


def enable(case, ch):
    case.lines.append("enable %d" % ch)
    return Channel(case, ch, case.image[ch], case.fed)


# Scenarios

NOMINAL_GAINS = [0x0000_9000, 0x0000_0400, 0x0000_0004, 0xFFFF_F000, 0xFFFF_FFF0,
                 0x0004_0000, 0x0000_2000, 0x0151_0000, 1 << 29]


def loop_units():
    case = Case("loop_units", "loop arithmetic at chosen inputs")
    case.comment("cordic P_I P_Q z pd")
    vectors = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000), (1000, 1000), (-1000, 1000),
               (-1000, -1000), (1000, -1000), (0, 0), (1, 0), (-1, 0), (-5, -7), (3, -1),
               (134217727, 0), (-134217728, 0), (134217727, 134217727),
               (-134217728, -134217728), (-134217728, 134217727), (98765432, -12345678),
               (-1, 1), (-1000, 1), (-1000, -1), (17, 123456)]
    for p_i, p_q in vectors:
        z = cordic(p_i, p_q)
        if abs(p_i) + abs(p_q) >= 1000:
            exact = math.atan2(p_q, p_i) / (2 * math.pi) * 2 ** 32
            # the shifts truncate, so small vectors miss by up to a few hundredths of a degree
            assert abs(signed(z - round(exact), 32)) < 2 ** 21, (p_i, p_q)
        case.lines.append("cordic %d %d %08x %04x" % (p_i, p_q, z, phase_disc(z)))
    case.comment("mul K v result, ties and wrap")
    pairs = [(1, 0x8000), (1, -0x8000), (1, 0x7FFF), (1, -0x7FFF), (3, 0x8000), (3, -0x8000),
             (1, 0x18000), (1, -0x18000), (0x10000, 12345), (0x10000, -12345), (0, 0x7FFFFFFF),
             (0x7FFFFFFF, 0x7FFFFFFF), (-0x80000000, 0x7FFFFFFF), (-0x80000000, -0x80000000),
             (0x12345, -0x6789), (-0x1000, 0x123456), (5, 0x3333), (-5, 0x3333),
             (0x9000, 0xFFFF), (0x2000, 0xFFFE0000)]
    for gain, value in pairs:
        result = mul(gain & MASK32, value & MASK32)
        case.lines.append("mul %08x %08x %08x" % (gain & MASK32, value & MASK32, result))
    case.comment("dll early_I early_Q late_I late_Q result")
    sums = [((0, 0), (0, 0)), ((100, 0), (0, 0)), ((0, 0), (0, -100)), ((50, 50), (50, -50)),
            ((131073, 0), (131071, 0)), ((131071, 0), (131073, 0)), ((-5, 3), (4, 4)),
            ((3, 0), (1, 0)), ((1, 1), (1, 0)), ((134217727, -134217728), (1, -1)),
            ((-77, 12), (30, -61)), ((2, 1), (1, 0)), ((1, 0), (0, 1))]
    for early, late in sums:
        case.lines.append("dll %d %d %d %d %d" % (early + late + (dll(early, late),)))
    return case


def wipe_one_block():
    # The period ends with the block, so the integration ends after its last lane.
    chip = 2046 - LANES // 8
    case = Case("wipe_one_block", "one block at chip %d ends the integration at its last lane" % chip,
                2)
    case.satellite(3, 1500)
    case.set_gains(NOMINAL_GAINS)
    # carrier index h steps by 16 / LANES from lane to lane, samples run over I and Q extremes
    step = BLOCKS_PER_LINE
    words = state_words(theta=0x0800_0000, omega=step << 28, chip=chip, frac=0, ovl=7, sym=100,
                        sper=2, iper=0, length=1, k=0x1234, block=2, sat=3, pd=0x0123, aid=5,
                        i1=7, i2=-3)
    case.set_words(9, words)
    samples = [0x78, 0x87, 0x88, 0x77, 0x80, 0x08, 0x70, 0x07, 0x00, 0xFF, 0x1F, 0xF1, 0x9A,
               0x3C, 0xC3, 0x65]
    case.comment("wipe sample h WI WQ at every carrier index")
    for h, sample in enumerate(samples):
        value_i, value_q = signed(sample >> 4, 4), signed(sample, 4)
        case.lines.append("wipe %02x %d %d %d" % (sample, h, value_i * COS[h] + value_q * SIN[h],
                                                  value_q * COS[h] - value_i * SIN[h]))
    # block 2 meets each of these samples at its own carrier index
    lanes = samples[::step]
    block = [sum(lanes[4 * b + i] << (8 * i) for i in range(4)) for b in range(BEATS_PER_BLOCK)]
    channel = enable(case, 9)
    case.lines.append("nodump 9")
    case.feed_noise(2 * BEATS_PER_BLOCK)
    case.feed_beats([block[:-1], [0x11111111] * (BEATS_PER_BLOCK - 1)])
    case.lines.append("nodump 9")
    case.feed_beats([block[-1:], [0x11111111]])
    dumps = channel.run(len(case.stream[0]))
    assert len(dumps) == 1 and dumps[0][0] == 2
    _, beats, words = dumps[0]
    case.lines.append("dump 9")
    for row in range(0, 20, 4):
        case.lines.append("  " + " ".join("%016x" % b for b in beats[row:row + 4]))
    for word in range(7):
        case.lines.append("word 9 %d %016x" % (word, words[word]))
    case.lines.append("nodump 9")
    return case


def boundary_lane(name, lane, seed):
    case = Case(name, "first boundary at wrap lane %d, then a full period and a rate switch" % lane,
                seed)
    case.satellite(1, 1500)
    gains = [0, 0, 0, 0, 0, 0, 0, 0x0100_0000, (1 << 29) + 0x0123_4567]
    case.set_gains(gains)
    rate = (1 << 29) - 0x0011_1111
    # phase such that PHI + lane * rate first reaches a period
    phase = PERIOD - lane * rate + 0x1234
    words = state_words(theta=0x9000_0000, omega=0x0133_3333, chip=phase >> 32,
                        frac=phase & MASK32, rate=rate, ovl=40, sym=7, sper=4, iper=0,
                        length=1, k=0xFFFE, block=5, sat=1, aid=0x0000_4000, i1=0x10,
                        i2=-0x0000_2000)
    case.set_words(20, words)
    channels = {20: enable(case, 20)}
    run_dumps(case, channels, 3)
    return case


def code_wrap():
    case = Case("code_wrap", "code wrap at chip 2045 inside an integration of two periods", 4)
    case.satellite(5, 1200)
    case.set_gains(NOMINAL_GAINS)
    rate = (1 << 29) + 0x0200_0000
    phase = (2045 << 32) + 0x8000_0000
    words = state_words(theta=0x1234_5678, omega=0xFF00_0000, chip=phase >> 32,
                        frac=phase & MASK32, rate=rate, ovl=3, sym=2000, sper=1, iper=0,
                        length=2, k=10, block=1, sat=5)
    case.set_words(2, words)
    run_dumps(case, {2: enable(case, 2)}, 2)
    return case


def overlay_wrap():
    case = Case("overlay_wrap", "overlay of length 3 wraps at every third period", 5)
    case.satellite(7, 3, {("overlay", 0): 1, ("overlay", 1): 0, ("overlay", 2): 0,
                          ("overlay", 3): 0})
    case.set_gains(NOMINAL_GAINS)
    rate = 1 << 29
    phase = PERIOD - 9 * rate + 0x10
    words = state_words(theta=0, omega=0x0080_0000, chip=phase >> 32, frac=phase & MASK32,
                        rate=rate, ovl=2, sym=0, sper=0, iper=0, length=1, k=0, block=0, sat=7)
    case.set_words(12, words)
    run_dumps(case, {12: enable(case, 12)}, 4)
    return case


def symbol_wrap():
    ch = CHANNELS_PER_ENGINE + 1
    case = Case("symbol_wrap", "symbol 2047 at period 4 wraps to symbol 0", 6)
    case.satellite(2, 700, {("symbols", 2047): 1, ("symbols", 0): 0, ("symbols", 2046): 0,
                            ("symbols", 1): 1})
    case.set_gains(NOMINAL_GAINS)
    rate = (1 << 29) - 0x0300_0000
    phase = PERIOD - 6 * rate - 0x55
    words = state_words(theta=0x4000_0000, omega=0x0001_0000, chip=phase >> 32,
                        frac=phase & MASK32, rate=rate, ovl=699, sym=2047, sper=4, iper=0,
                        length=1, k=3, block=7, sat=2)
    case.set_words(ch, words)
    run_dumps(case, {ch: enable(case, ch)}, 3)
    return case


def rate_switch():
    ch = CHANNELS - 1
    case = Case("rate_switch", "virtual start states with negative code phase after rate switches",
                7)
    case.satellite(9, 1500)
    # zero gains leave the rates to the bases, the aiding and the integrators
    gains = [0, 0, 0, 0, 0, 0, 0x0000_8000, 0x0200_0000, (1 << 29) + (1 << 27)]
    case.set_gains(gains)
    rate = (1 << 29) - (1 << 27)
    phase = PERIOD - 11 * rate + 0x7777
    words = state_words(theta=0xC000_0000, omega=0x0200_0000, chip=phase >> 32,
                        frac=phase & MASK32, rate=rate, ovl=0, sym=1, sper=3, iper=0,
                        length=1, k=100, block=4, sat=9, aid=0x0010_0000, i1=0x0001_0000,
                        i2=0x0000_1000, nomega=0xDEAD_BEEF, nrate=0x3000_0000)
    case.set_words(ch, words)
    run_dumps(case, {ch: enable(case, ch)}, 4)
    return case


def loop_gains():
    ch = CHANNELS_PER_ENGINE + 8
    case = Case("loop_gains", "loop update with every gain set, channel %d on antenna 1" % ch, 8)
    case.satellite(11, 1000)
    case.set_gains(NOMINAL_GAINS)
    rate = 1 << 29
    phase = PERIOD - 2 * rate
    words = state_words(theta=0x7000_0000, omega=0x0151_0000, chip=phase >> 32,
                        frac=phase & MASK32, rate=rate, ovl=999, sym=300, sper=0, iper=0,
                        length=1, k=0x7FFF, block=3, sat=11, pd=0xF000, aid=-0x1000,
                        i1=-0x0002_0000, i2=0x100)
    case.set_words(ch, words)
    run_dumps(case, {ch: enable(case, ch)}, 4)
    return case


def two_antennas():
    second_ch = CHANNELS_PER_ENGINE
    case = Case("two_antennas", "channels 0 and %d run at once on their own antennas" % second_ch, 9)
    case.satellite(0, 1500)
    case.satellite(15, 1499)
    case.set_gains(NOMINAL_GAINS)
    first = state_words(theta=1, omega=0x0151_0000, chip=1000, frac=5, rate=1 << 29, ovl=1498,
                        sym=1, sper=2, iper=0, length=1, k=0, block=0, sat=15)
    second = state_words(theta=2, omega=0x0150_0000, chip=2040, frac=5, rate=(1 << 29) + 99,
                         ovl=1, sym=2, sper=3, iper=1, length=2, k=9, block=1, sat=0)
    case.set_words(0, first)
    case.set_words(second_ch, second)
    channels = {0: enable(case, 0), second_ch: enable(case, second_ch)}
    run_dumps(case, channels, 3)
    return case


def staged():
    case = Case("staged", "staged length and aiding written while the channel runs", 10)
    case.satellite(4, 1500)
    case.set_gains(NOMINAL_GAINS)
    rate = 1 << 29
    phase = PERIOD - 5 * rate
    words = state_words(theta=0, omega=0x0151_0000, chip=phase >> 32, frac=phase & MASK32,
                        rate=rate, ovl=0, sym=0, sper=0, iper=0, length=1, k=20, block=0,
                        sat=4, said=0x1111, sfrom=0x9999, slen=0)
    case.set_words(17, words)
    channel = enable(case, 17)

    # find the boundaries of integrations 20 to 22 with nothing staged
    case.extend_stream(4 * 4096)
    blocks = [dump[0] for dump in channel.run(4 * 4096)]
    case.truncate_stream()
    assert len(blocks) >= 3 and blocks[0] == 0, blocks

    def word7(said, sfrom, slen):
        high = sfrom | slen << 16 | 4 << 22
        return [(0x1000 + 17 * 16 + 14, said), (0x1000 + 17 * 16 + 15, high)]

    # length 2 from integration 22, replaced before it starts, so it never applies
    writes = [(4 * 200, addr, data) for addr, data in word7(0x7777, 22, 2)]
    # length 3 from 23 and aiding from 23, in force at the boundary of 21, written with W at
    # that block or the line below it
    time = BEATS_PER_BLOCK * blocks[1]
    assert blocks[1] - BLOCKS_PER_LINE < write_count(time) <= blocks[1]
    writes += [(time, addr, data) for addr, data in word7(0x0002_0000, 23, 3)]
    # written once the boundary block of 22 is in, so the update of 22 keeps its aiding
    time = 4 * (blocks[2] // BLOCKS_PER_LINE + 1)
    assert write_count(time) == blocks[2] + 1 or write_count(time) == blocks[2] + 2
    writes += [(time, addr, data) for addr, data in word7(0x0003_0000, 24, 1)]
    run_dumps(case, {17: channel}, 5, writes)
    return case


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    for old in os.listdir(folder):
        if old.endswith(".case"):
            os.remove(os.path.join(folder, old))
    cases = [loop_units(), wipe_one_block(), boundary_lane("boundary_lane1", 1, 11),
             boundary_lane("boundary_last_lane", LANES - 1, 12),
             boundary_lane("boundary_next_block", LANES, 13), code_wrap(), overlay_wrap(),
             symbol_wrap(), rate_switch(), loop_gains(), two_antennas(), staged()]
    for case in cases:
        case.save(folder)
        print("wrote %s.case, %d lines" % (case.name, len(case.lines)))


if __name__ == "__main__":
    main()
