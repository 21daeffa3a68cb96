#!/usr/bin/env python3

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

CELLS = {0: 8100, 1: 4050}
CORE_BITS = {0: 2, 1: 4}
ENH_BITS = {0: 2, 1: 4, 2: 6, 3: 6}
POINTS = {2: 1, 4: 4, 6: 16}
CELLS_PER_BEAT = {2: 4, 4: 2, 6: 1}

CODEWORD_BITS = 16200
CODEWORD_BEATS = 254
GROUPS = 45
GROUP_BITS = 360
CORE_BEATS = 2025
RING_CELLS = 16384
TUPLE_CREDITS = 4

CFG_CORE_POINT = 0
CFG_ENH_POINT = 4
CFG_GAINS = 20
CFG_MODES = 21
CFG_LOAD = 31
CFG_WORDS = 22

LANE_MASK = 0x3F


@dataclass
class Bank:
    core_mod: int
    enh_mod: int
    core_points: list
    enh_points: list
    gc: int
    gr: int
    core_shift: int
    enh_shift: int
    group_order: list = field(default_factory=lambda: list(range(GROUPS)))

    @property
    def core_bits(self):
        return CORE_BITS[self.core_mod]

    @property
    def enh_bits(self):
        return ENH_BITS[self.enh_mod]

    @property
    def cells(self):
        return CELLS[self.core_mod]


@dataclass
class Block:
    words: list
    core_bits: list
    enh_bits: list
    cells: list


@dataclass
class Expected:
    core_llrs: list
    enh_llrs: list
    core_beats: list
    enh_beats: list
    tuples: list


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def raw_llrs(i, q, points, bits):
    count = POINTS[bits]
    a = abs(i)
    b = abs(q)
    d = [(a - x) ** 2 + (b - y) ** 2 for x, y in points[:count]]
    e = [(a + x) ** 2 + (b - y) ** 2 for x, y in points[:count]]
    f = [(a - x) ** 2 + (b + y) ** 2 for x, y in points[:count]]

    sign_i = 1 if i >= 0 else -1
    sign_q = 1 if q >= 0 else -1
    raw = [sign_i * (min(e) - min(d)), sign_q * (min(f) - min(d))]
    for j in range(2, bits):
        ones = [d[k] for k in range(count) if (k >> (j - 2)) & 1]
        zeros = [d[k] for k in range(count) if not (k >> (j - 2)) & 1]
        raw.append(min(ones) - min(zeros))
    return raw


def weigh(raw, csi, shift):
    weighted = sat((raw * csi) >> shift, 6)
    return -31 if weighted == -32 else weighted


def demap(i, q, csi, points, shift, bits):
    return [weigh(r, csi, shift) for r in raw_llrs(i, q, points, bits)]


def tuple_value(bits):
    value = 0
    for j, bit in enumerate(bits):
        value |= (bit & 1) << j
    return value


def tuple_bits(value, count):
    return [(value >> j) & 1 for j in range(count)]


def constellation_point(value, points, bits):
    k = (value >> 2) & (POINTS[bits] - 1)
    x, y = points[k]
    return (-x if value & 1 else x), (-y if (value >> 1) & 1 else y)


def core_point(tuple_in, bank):
    t = tuple_in if isinstance(tuple_in, int) else tuple_value(tuple_in)
    return constellation_point(t, bank.core_points, bank.core_bits)


def enh_point(value, bank):
    return constellation_point(value, bank.enh_points, bank.enh_bits)


def cancel(i, q, tuple_in, bank):
    px, py = core_point(tuple_in, bank)
    sx = (px * bank.gc) >> 11
    sy = (py * bank.gc) >> 11
    rx = i - sx
    ry = q - sy
    return sat((rx * bank.gr) >> 8, 12), sat((ry * bank.gr) >> 8, 12)


def core_llrs(i, q, csi, bank):
    return demap(i, q, csi, bank.core_points, bank.core_shift, bank.core_bits)


def enh_llrs(i, q, csi, tuple_in, bank):
    ci, cq = cancel(i, q, tuple_in, bank)
    return demap(ci, cq, csi, bank.enh_points, bank.enh_shift, bank.enh_bits)


def pack_beats(cells_llrs, bits):
    per_beat = CELLS_PER_BEAT[bits]
    beats = []
    for start in range(0, len(cells_llrs), per_beat):
        beat = 0
        for c, llrs in enumerate(cells_llrs[start:start + per_beat]):
            assert len(llrs) == bits
            for j, llr in enumerate(llrs):
                beat |= (llr & LANE_MASK) << (6 * (c * bits + j))
        beats.append(beat)
    return beats


def unpack_beat(beat, bits, cells=None):
    per_beat = CELLS_PER_BEAT[bits] if cells is None else cells
    lanes = [to_signed(beat >> (6 * l), 6) for l in range(8)]
    return [lanes[c * bits:(c + 1) * bits] for c in range(per_beat)]


def lanes_used(cells, bits):
    return cells * bits


def cell_word(i, q, csi, first=False, last=False):
    return ((i & 0xFFF) | ((q & 0xFFF) << 12) | ((csi & 0x3F) << 24)
            | (int(bool(first)) << 30) | (int(bool(last)) << 31))


def split_cell_word(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0x3F,
            (word >> 30) & 1, (word >> 31) & 1)


def stream_from_cells(core_bits, core_mod):
    columns = CORE_BITS[core_mod]
    rows = CELLS[core_mod]
    assert len(core_bits) == rows
    stream = [0] * CODEWORD_BITS
    for r, bits in enumerate(core_bits):
        for j in range(columns):
            stream[j * rows + r] = bits[j] & 1
    return stream


def cells_from_stream(stream, core_mod):
    columns = CORE_BITS[core_mod]
    rows = CELLS[core_mod]
    return [[stream[j * rows + r] for j in range(columns)] for r in range(rows)]


def check_group_order(group_order):
    if sorted(group_order) != list(range(GROUPS)):
        raise ValueError("group order is not a permutation of 0 to 44")


def decoder_from_stream(stream, group_order):
    check_group_order(group_order)
    decoder = [0] * CODEWORD_BITS
    for g in range(GROUPS):
        base = GROUP_BITS * group_order[g]
        decoder[GROUP_BITS * g:GROUP_BITS * (g + 1)] = stream[base:base + GROUP_BITS]
    return decoder


def stream_from_decoder(decoder, group_order):
    check_group_order(group_order)
    stream = [0] * CODEWORD_BITS
    for g in range(GROUPS):
        base = GROUP_BITS * group_order[g]
        stream[base:base + GROUP_BITS] = decoder[GROUP_BITS * g:GROUP_BITS * (g + 1)]
    return stream


def codeword_from_cells(core_bits, core_mod, group_order):
    return decoder_from_stream(stream_from_cells(core_bits, core_mod), group_order)


def cells_from_codeword(decoder, core_mod, group_order):
    return cells_from_stream(stream_from_decoder(decoder, group_order), core_mod)


def tuples_from_codeword(decoder, core_mod, group_order):
    return [tuple_value(bits) for bits in cells_from_codeword(decoder, core_mod, group_order)]


def decoder_beats(decoder):
    assert len(decoder) == CODEWORD_BITS
    beats = []
    for n in range(CODEWORD_BEATS):
        word = 0
        for b, bit in enumerate(decoder[64 * n:64 * n + 64]):
            word |= (bit & 1) << b
        beats.append(word)
    return beats


def bits_from_decoder_beats(beats):
    assert len(beats) == CODEWORD_BEATS
    decoder = []
    for n, word in enumerate(beats):
        width = 64 if n < CODEWORD_BEATS - 1 else CODEWORD_BITS - 64 * (CODEWORD_BEATS - 1)
        decoder.extend((word >> b) & 1 for b in range(width))
    return decoder


def reorder_words(decoder, core_mod, group_order):
    columns = CORE_BITS[core_mod]
    rows = CELLS[core_mod]
    width = 127 if core_mod == 0 else 64
    words = [0] * 256
    for r, bits in enumerate(cells_from_codeword(decoder, core_mod, group_order)):
        for j in range(columns):
            words[j * width + r // 64] |= bits[j] << (r % 64)
    return words


def point_word(point):
    x, y = point
    return ((x & 0xFFF) << 12) | (y & 0xFFF)


def gains_word(bank):
    return ((bank.gc & 0xFFF) << 12) | (bank.gr & 0xFFF)


def modes_word(bank):
    return ((bank.core_mod & 1) | ((bank.enh_mod & 3) << 1)
            | ((bank.core_shift & 0x1F) << 8) | ((bank.enh_shift & 0x1F) << 16))


def cfg_words(bank):
    words = {}
    for k in range(4):
        words[CFG_CORE_POINT + k] = point_word(bank.core_points[k])
    for k in range(16):
        words[CFG_ENH_POINT + k] = point_word(bank.enh_points[k])
    words[CFG_GAINS] = gains_word(bank)
    words[CFG_MODES] = modes_word(bank)
    return words


def bank_from_cfg_words(words, group_order=None):
    def point(word):
        return ((word >> 12) & 0xFFF, word & 0xFFF)

    modes = words[CFG_MODES]
    gains = words[CFG_GAINS]
    return Bank(core_mod=modes & 1, enh_mod=(modes >> 1) & 3,
                core_points=[point(words[CFG_CORE_POINT + k]) for k in range(4)],
                enh_points=[point(words[CFG_ENH_POINT + k]) for k in range(16)],
                gc=(gains >> 12) & 0xFFF, gr=gains & 0xFFF,
                core_shift=(modes >> 8) & 0x1F, enh_shift=(modes >> 16) & 0x1F,
                group_order=list(group_order) if group_order else list(range(GROUPS)))


def group_order_words(group_order):
    check_group_order(group_order)
    words = []
    for w in range(12):
        word = 0
        for n in range(4):
            g = 4 * w + n
            if g < GROUPS:
                word |= (group_order[g] & 0x3F) << (8 * n)
        words.append(word)
    return words


def staging_registers(bank):
    registers = {0x004: modes_word(bank), 0x008: gains_word(bank)}
    for k in range(4):
        registers[0x010 + 4 * k] = point_word(bank.core_points[k])
    for k in range(16):
        registers[0x020 + 4 * k] = point_word(bank.enh_points[k])
    for w, word in enumerate(group_order_words(bank.group_order)):
        registers[0x080 + 4 * w] = word
    return registers


def round_robin_grant(waiting, last):
    channels = len(waiting)
    for step in range(1, channels + 1):
        channel = (last + step) % channels
        if waiting[channel]:
            return channel
    return None


def merge_order(counts, last=None):
    # every channel keeps a beat waiting until its count is spent
    remaining = list(counts)
    last = len(counts) - 1 if last is None else last
    order = []
    while any(remaining):
        channel = round_robin_grant([n > 0 for n in remaining], last)
        order.append(channel)
        remaining[channel] -= 1
        last = channel
    return order


def split_by_tag(tagged_beats, channels=4):
    streams = [[] for _ in range(channels)]
    for tag, beat in tagged_beats:
        streams[tag].append(beat)
    return streams


def nuc16_points(low, high):
    return [(low, low), (high, low), (low, high), (high, high)]


def nuc64_points(levels):
    # b2 and b4 pick the x level, b3 and b5 the y level, in Gray order
    gray = [0, 1, 3, 2]
    points = []
    for k in range(16):
        x_index = gray[((k >> 0) & 1) | (((k >> 2) & 1) << 1)]
        y_index = gray[((k >> 1) & 1) | (((k >> 3) & 1) << 1)]
        points.append((levels[x_index], levels[y_index]))
    return points


def example_bank(core_mod, enh_mod, rng=None, scale=1.0):
    rng = rng or random.Random(0)

    def jitter(value, spread=40):
        return max(1, min(2047, int(round(value * scale)) + rng.randint(-spread, spread)))

    # the labels are shuffled so that every engine lane can hold the nearest point
    if core_mod == 0:
        level = jitter(1000)
        core_points = [(level, level)]
    else:
        core_points = nuc16_points(jitter(380), jitter(1150))
        rng.shuffle(core_points)
    while len(core_points) < 4:
        core_points.append((rng.randrange(4096), rng.randrange(4096)))

    if enh_mod == 0:
        level = jitter(1100)
        enh_points = [(level, level)]
    elif enh_mod == 1:
        enh_points = nuc16_points(jitter(420), jitter(1300))
    else:
        enh_points = nuc64_points([jitter(220, 20), jitter(680, 30), jitter(1150), jitter(1700)])
    rng.shuffle(enh_points)
    while len(enh_points) < 16:
        enh_points.append((rng.randrange(4096), rng.randrange(4096)))

    gc = rng.randint(1700, 2300)
    gr = rng.randint(1400, 2600) if core_mod == 0 else rng.randint(2300, 3200)
    group_order = list(range(GROUPS))
    rng.shuffle(group_order)
    return Bank(core_mod=core_mod, enh_mod=enh_mod, core_points=core_points,
                enh_points=enh_points, gc=gc, gr=gr, core_shift=21, enh_shift=21,
                group_order=group_order)


def quantize(value):
    return sat(int(math.floor(value + 0.5)), 12)


def make_block(rng, bank, noise=4.0, corner_rate=0.005, csi_low=16):
    cells = bank.cells
    core_bits = [[rng.getrandbits(1) for _ in range(bank.core_bits)] for _ in range(cells)]
    enh_bits = [[rng.getrandbits(1) for _ in range(bank.enh_bits)] for _ in range(cells)]
    corner_values = [-2048, -2047, -1, 0, 1, 2047]
    gc = bank.gc / 2048.0
    gr = bank.gr / 256.0

    words = []
    samples = []
    for r in range(cells):
        cx, cy = core_point(tuple_value(core_bits[r]), bank)
        ex, ey = enh_point(tuple_value(enh_bits[r]), bank)
        i = quantize(gc * cx + ex / gr + rng.gauss(0.0, noise))
        q = quantize(gc * cy + ey / gr + rng.gauss(0.0, noise))
        csi = rng.randint(csi_low, 63)
        if rng.random() < corner_rate:
            i = rng.choice(corner_values)
            q = rng.choice(corner_values)
            csi = rng.choice([0, 1, 63])
        samples.append((i, q, csi))
        words.append(cell_word(i, q, csi, r == 0, r == cells - 1))
    return Block(words=words, core_bits=core_bits, enh_bits=enh_bits, cells=samples)


def expected_block(block, bank, tuples=None):
    if tuples is None:
        tuples = [tuple_value(bits) for bits in block.core_bits]
    core = [core_llrs(i, q, csi, bank) for i, q, csi in block.cells]
    enh = [enh_llrs(i, q, csi, t, bank) for (i, q, csi), t in zip(block.cells, tuples)]
    return Expected(core_llrs=core, enh_llrs=enh,
                    core_beats=pack_beats(core, bank.core_bits),
                    enh_beats=pack_beats(enh, bank.enh_bits), tuples=list(tuples))


def sign_agreement(llrs, bits):
    agree = 0
    total = 0
    for cell_llrs, cell_bits in zip(llrs, bits):
        for llr, bit in zip(cell_llrs, cell_bits):
            if llr == 0:
                continue
            total += 1
            agree += (llr > 0) == (bit == 0)
    return agree / total if total else 0.0


def pick_shift(raw_products, target=12):
    values = sorted(abs(v) for v in raw_products if v)
    median = values[len(values) // 2] if values else 1
    return max(0, min(31, int(round(math.log2(max(1, median) / target)))))


def calibrate(bank, rng, cells=400):
    saved = (bank.core_shift, bank.enh_shift)
    bank.core_shift = 0
    bank.enh_shift = 0
    core_raw = []
    enh_raw = []
    for _ in range(cells):
        core = [rng.getrandbits(1) for _ in range(bank.core_bits)]
        enh = [rng.getrandbits(1) for _ in range(bank.enh_bits)]
        cx, cy = core_point(tuple_value(core), bank)
        ex, ey = enh_point(tuple_value(enh), bank)
        i = quantize(bank.gc / 2048.0 * cx + ex / (bank.gr / 256.0))
        q = quantize(bank.gc / 2048.0 * cy + ey / (bank.gr / 256.0))
        core_raw.extend(raw_llrs(i, q, bank.core_points, bank.core_bits))
        ci, cq = cancel(i, q, tuple_value(core), bank)
        enh_raw.extend(raw_llrs(ci, cq, bank.enh_points, bank.enh_bits))
    bank.core_shift, bank.enh_shift = saved
    bank.core_shift = pick_shift([v * 40 for v in core_raw])
    bank.enh_shift = pick_shift([v * 40 for v in enh_raw])
    return bank


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.passed = 0

    def check(self, name, got, expected, quiet=False):
        if got == expected:
            self.passed += 1
            return True
        if not quiet:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")
        return False


def self_test():
    test = SelfTest()

    # qpsk demapping worked by hand
    points = [(1000, 1000)]
    test.check("qpsk demap", demap(500, -300, 32, points, 21, 2), [30, -19])
    test.check("qpsk saturation", demap(500, -300, 63, points, 10, 2), [31, -31])
    test.check("zero csi", demap(-700, 900, 0, points, 3, 2), [0, 0])
    test.check("sign of zero", demap(0, 0, 63, points, 16, 2), [0, 0])
    test.check("full scale", demap(-2048, 2047, 1, [(0, 0)], 0, 2), [0, 0])

    # 16-nuc index bits worked by hand: a = 500, b = 1100, points at 400 and 1200
    nuc16 = nuc16_points(400, 1200)
    # d: (100^2+700^2, 700^2+700^2, 100^2+100^2, 700^2+100^2) = (500000, 980000, 20000, 500000)
    # r2 = min(d1, d3) - min(d0, d2) = 500000 - 20000, r3 = min(d2, d3) - min(d0, d1) = 20000 - 500000
    # e: (900^2+700^2, 1700^2+700^2, 900^2+100^2, 1700^2+100^2), min 820000, r0 = 800000
    # f: (100^2+1500^2, 700^2+1500^2, 100^2+2300^2, 700^2+2300^2), min 2260000, r1 = -2240000
    raw = [800000, -2240000, 480000, -480000]
    test.check("16-nuc raw", raw_llrs(500, -1100, nuc16, 4), raw)
    test.check("16-nuc demap values", demap(500, -1100, 20, nuc16, 19, 4), [30, -31, 18, -19])

    # cancellation worked by hand: t = 0110 picks k = 1 with Q negated
    bank = Bank(core_mod=1, enh_mod=0, core_points=nuc16_points(400, 1200),
                enh_points=[(1000, 1000)] * 16, gc=1843, gr=2048, core_shift=20, enh_shift=20)
    test.check("core point", core_point(0b0110, bank), (1200, -400))
    test.check("cancel", cancel(1100, -300, 0b0110, bank), (168, 480))
    test.check("cancel saturates", cancel(-2048, 2047, 0b0110, bank), (-2048, 2047))
    test.check("cancel list tuple", cancel(1100, -300, [0, 1, 1, 0], bank), (168, 480))
    qpsk_bank = Bank(core_mod=0, enh_mod=0, core_points=[(1000, 1000), (1, 2), (3, 4), (5, 6)],
                     enh_points=[(1000, 1000)] * 16, gc=2048, gr=256, core_shift=20, enh_shift=20)
    test.check("qpsk core ignores upper bits", cancel(10, -20, 0b1101, qpsk_bank), (1010, -1020))

    # beat packing worked by hand
    beats = pack_beats([[1, -1], [2, -2], [3, -3], [4, -4], [31, -31]], 2)
    test.check("qpsk beats", beats, [0xF04F43F82FC1, 0x85F])
    test.check("64-nuc lanes", pack_beats([[-31, 1, 2, 3, 4, 5]], 6), [0x1440C2061])
    test.check("unpack", unpack_beat(beats[0], 2), [[1, -1], [2, -2], [3, -3], [4, -4]])

    # cell word
    test.check("cell word", cell_word(-1, 2047, 63, True, False), 0x7F7FFFFF)
    test.check("split cell word", split_cell_word(0xBF800800), (-2048, -2048, 63, 0, 1))

    # interleaver and group order worked by hand
    identity = list(range(GROUPS))
    one = [[0, 0] for _ in range(8100)]
    one[0][1] = 1
    test.check("column bit", codeword_from_cells(one, 0, identity).index(1), 8100)
    swapped = list(range(GROUPS))
    swapped[0], swapped[22] = 22, 0
    test.check("group swap", codeword_from_cells(one, 0, swapped).index(1), 180)
    nuc = [[0, 0, 0, 0] for _ in range(4050)]
    nuc[4049][3] = 1
    test.check("16-nuc column", codeword_from_cells(nuc, 1, identity).index(1), 3 * 4050 + 4049)
    last = [0] * CODEWORD_BITS
    last[-1] = 1
    test.check("last decoder beat", decoder_beats(last)[-1], 0x80)
    test.check("decoder beat count", len(decoder_beats(last)), CODEWORD_BEATS)
    words = reorder_words(codeword_from_cells(nuc, 1, swapped), 1, swapped)
    test.check("reorder word", (words.index(1 << (4049 % 64)), sum(1 for w in words if w)),
               (3 * 64 + 4049 // 64, 1))

    # inverse mappings on random data
    rng = random.Random(7)
    for core_mod in (0, 1):
        order = list(range(GROUPS))
        rng.shuffle(order)
        bits = [[rng.getrandbits(1) for _ in range(CORE_BITS[core_mod])] for _ in range(CELLS[core_mod])]
        decoder = codeword_from_cells(bits, core_mod, order)
        test.check(f"cells round trip {core_mod}", cells_from_codeword(decoder, core_mod, order), bits)
        test.check(f"beats round trip {core_mod}", bits_from_decoder_beats(decoder_beats(decoder)), decoder)
        test.check(f"tuples {core_mod}", tuples_from_codeword(decoder, core_mod, order),
                   [tuple_value(b) for b in bits])
    for bits in (2, 4, 6):
        cells = [[rng.randint(-31, 31) for _ in range(bits)] for _ in range(CELLS_PER_BEAT[bits])]
        test.check(f"pack round trip {bits}", unpack_beat(pack_beats(cells, bits)[0], bits), cells)

    # configuration words
    example = example_bank(1, 2, random.Random(3))
    words = cfg_words(example)
    test.check("cfg round trip", bank_from_cfg_words(words, example.group_order), example)
    test.check("modes word", modes_word(Bank(1, 3, [], [], 0, 0, 21, 17)), 0x111507)
    test.check("group order word", group_order_words(list(range(GROUPS)))[11], 44)
    test.check("staging count", len(staging_registers(example)), 2 + 4 + 16 + 12)

    # merge order
    test.check("round robin", merge_order([2, 0, 1, 1]), [0, 2, 3, 0])
    test.check("round robin start", round_robin_grant([True, False, True, False], 0), 2)

    # block sizes and high-snr sanity
    for core_mod, enh_mod in ((0, 0), (0, 1), (0, 3), (1, 0), (1, 1), (1, 2)):
        bank = calibrate(example_bank(core_mod, enh_mod, random.Random(core_mod * 4 + enh_mod)),
                         random.Random(1))
        block = make_block(random.Random(11), bank)
        expected = expected_block(block, bank)
        enh_cells = len(block.cells)
        test.check(f"core beats {core_mod}{enh_mod}", len(expected.core_beats), CORE_BEATS)
        test.check(f"enh beats {core_mod}{enh_mod}", len(expected.enh_beats),
                   -(-enh_cells // CELLS_PER_BEAT[bank.enh_bits]))
        core_agree = sign_agreement(expected.core_llrs, block.core_bits)
        enh_agree = sign_agreement(expected.enh_llrs, block.enh_bits)
        test.check(f"core signs {core_mod}{enh_mod}", core_agree > 0.97, True)
        test.check(f"enh signs {core_mod}{enh_mod}", enh_agree > 0.9, True)

    # a deliberately wrong case must be reported
    wrong = test.check("wrong case", demap(500, -300, 32, points, 21, 2), [30, -18], quiet=True)
    if wrong:
        test.failures += 1
        print("FAIL the checker accepted a wrong value")
    else:
        test.passed += 1

    print(f"{test.passed} passed, {test.failures} failed")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
