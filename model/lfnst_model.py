#!/usr/bin/env python3
# ============================================================================
# lfnst_model.py : bit-exact reference model of the lane
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MARKER_MODE   = 127
CCLM_MODES    = (81, 82, 83)
LAST_ANGULAR  = 66
MAX_COST      = (1 << 31) - 1
MAX_LEVEL     = 32767
INDEX_RATE    = 16

QUANT_SCALE   = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)
RATE_TABLE    = (4, 24, 40, 52, 60, 68, 74, 80, 86, 90, 94, 98, 102, 105, 108, 111)
LAMBDA_BASE   = (146, 184, 232)

SET_TABLE = (
    (0,   1, 0),
    (2,  12, 1),
    (13, 23, 2),
    (24, 44, 3),
    (45, 55, 2),
    (56, 80, 1),
)

HEADER0_FIELDS = (
    ("mode",      0, 7),
    ("qp_cb",     7, 6),
    ("qp_cr",    13, 6),
    ("log2_w",   19, 2),
    ("log2_h",   21, 2),
    ("luma_pos", 23, 10),
    ("cost0",    33, 31),
)

HEADER1_FIELDS = (
    ("outside_cb",  0, 32),
    ("outside_cr", 32, 32),
)

RESULT_FIELDS = (
    ("index",      0, 2),
    ("kernel_set", 2, 2),
    ("transpose",  4, 1),
    ("codable1",   8, 1),
    ("codable2",   9, 1),
    ("cost",      32, 31),
)

PAIR_BEATS    = 34
MAP_WORDS     = 256
KERNEL_WORDS  = 256
KERNEL_MACROS = 4

# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_fields(layout, values):
    word = 0
    for name, low, bits in layout:
        value = values.get(name, 0)
        if not 0 <= value < (1 << bits):
            raise ValueError(f"{name} = {value} does not fit in {bits} bits")
        word |= value << low
    return word


def unpack_fields(layout, word):
    return {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in layout}


def block_beats(block):
    beats = []
    for k in range(16):
        row = block[k // 2]
        beat = 0
        for c in range(4):
            beat |= (row[4 * (k % 2) + c] & 0xFFFF) << (16 * c)
        beats.append(beat)
    return beats


def beats_block(beats):
    block = [[0] * 8 for _ in range(8)]
    for k, beat in enumerate(beats):
        for c in range(4):
            block[k // 2][4 * (k % 2) + c] = signed(beat >> (16 * c), 16)
    return block


def level_beats(levels):
    beats = []
    for first in range(0, 16, 4):
        beat = 0
        for i in range(first, first + 4):
            beat |= (levels[i] & 0xFFFF) << (16 * (i % 4))
        beats.append(beat)
    return beats

# ----------------------------------------------------------------------------
# Intra mode
# ----------------------------------------------------------------------------


def luma_mode(luma_map, luma_pos):
    word = luma_map[luma_pos // 4]
    return (word >> (8 * (luma_pos % 4))) & 0xFF


def intra_mode(mode, luma_pos, luma_map):
    if mode in CCLM_MODES:
        mode = luma_mode(luma_map, luma_pos)
    if mode > LAST_ANGULAR:
        return 0
    return mode


def wide_angle(m, log2_w, log2_h):
    ratio = abs(log2_w - log2_h)
    if log2_w > log2_h:
        limit = 8 + 2 * ratio if ratio > 1 else 8
        if 2 <= m < limit:
            return m + 65
    if log2_h > log2_w:
        limit = 60 - 2 * ratio if ratio > 1 else 60
        if limit < m <= LAST_ANGULAR:
            return m - 67
    return m

# ----------------------------------------------------------------------------
# Kernel set and transpose
# ----------------------------------------------------------------------------


def kernel_set(m):
    transpose = 1 if m > 34 else 0
    if m < 0:
        return 1, transpose
    for low, high, number in SET_TABLE:
        if low <= m <= high:
            return number, transpose
    raise ValueError(f"remapped mode {m} is out of range")

# ----------------------------------------------------------------------------
# Kernel class and input vector
# ----------------------------------------------------------------------------

REGION = {
    48: [(r, c) for r in range(4) for c in range(8)]
        + [(r, c) for r in range(4, 8) for c in range(4)],
    16: [(r, c) for r in range(4) for c in range(4)],
}

REST = {
    inputs: [(r, c) for r in range(8) for c in range(8) if (r, c) not in positions]
    for inputs, positions in REGION.items()
}


def input_count(log2_w, log2_h):
    return 48 if log2_w >= 1 and log2_h >= 1 else 16


def kept_outputs(log2_w, log2_h):
    return 8 if log2_w == log2_h and log2_w <= 1 else 16


def input_vector(block, inputs, transpose):
    if transpose:
        return [block[c][r] for r, c in REGION[inputs]]
    return [block[r][c] for r, c in REGION[inputs]]


def rest_energy(block, inputs):
    return sum(block[r][c] ** 2 for r, c in REST[inputs])

# ----------------------------------------------------------------------------
# Kernels
# ----------------------------------------------------------------------------


def kernel_address(kernel_set, inputs, j):
    return 64 * kernel_set + (0 if inputs == 48 else 48) + j


def kernels_from_words(words):
    if len(words) != KERNEL_MACROS * KERNEL_WORDS:
        raise ValueError(f"expected {KERNEL_MACROS * KERNEL_WORDS} kernel words, got {len(words)}")
    kernels = {}
    for index in (1, 2):
        for set_number in range(4):
            for inputs in (48, 16):
                matrix = [[0] * inputs for _ in range(16)]
                for half in (0, 1):
                    macro = 2 * (index - 1) + half
                    for j in range(inputs):
                        word = words[KERNEL_WORDS * macro + kernel_address(set_number, inputs, j)]
                        for q in range(8):
                            matrix[8 * half + q][j] = signed(word >> (8 * q), 8)
                kernels[index, set_number, inputs] = matrix
    return kernels


def kernel_words(kernels):
    words = [0] * (KERNEL_MACROS * KERNEL_WORDS)
    for (index, set_number, inputs), matrix in kernels.items():
        for half in (0, 1):
            macro = 2 * (index - 1) + half
            for j in range(inputs):
                word = 0
                for q in range(8):
                    weight = matrix[8 * half + q][j]
                    if not -128 <= weight <= 127:
                        raise ValueError(f"weight {weight} out of 8 bits")
                    word |= (weight & 0xFF) << (8 * q)
                words[KERNEL_WORDS * macro + kernel_address(set_number, inputs, j)] = word
    return words

# ----------------------------------------------------------------------------
# Forward transform
# ----------------------------------------------------------------------------


def forward(kernel, x):
    outputs = []
    for row in kernel:
        total = sum(weight * value for weight, value in zip(row, x))
        outputs.append(min(32767, max(-32768, (total + 64) >> 7)))
    return outputs

# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------


def quantize(value, q):
    a = abs(value)
    shift = q // 6
    u = min(MAX_LEVEL, (a * QUANT_SCALE[q % 6] + (171 << (5 + shift))) >> (14 + shift))
    reconstruction = (((u * DEQUANT_SCALE[q % 6]) << shift) + 32) >> 6
    level = -u if value < 0 else u
    return level, a - reconstruction


def quantize_outputs(y, q, kept):
    levels = []
    errors = []
    for i, value in enumerate(y):
        if i < kept:
            level, error = quantize(value, q)
        else:
            level, error = 0, abs(value)
        levels.append(level)
        errors.append(error)
    return levels, errors

# ----------------------------------------------------------------------------
# Rate
# ----------------------------------------------------------------------------


def level_rate(u):
    if u < 16:
        return RATE_TABLE[u]
    return 64 + 16 * (u.bit_length() - 1)


def component_rate(levels, kept):
    return sum(level_rate(abs(level)) for level in levels[:kept])

# ----------------------------------------------------------------------------
# Distortion
# ----------------------------------------------------------------------------


def distortion(errors, x, y, rest, outside):
    region = sum(value * value for value in x)
    output = sum(value * value for value in y)
    quantization = sum(error * error for error in errors)
    return quantization + max(0, region - output) + rest + outside

# ----------------------------------------------------------------------------
# Cost and decision
# ----------------------------------------------------------------------------


def lagrange(q):
    return (LAMBDA_BASE[q % 3] << (q // 3)) >> 8


def joint_cost(dist_cb, rate_cb, qp_cb, dist_cr, rate_cr, qp_cr):
    cost_cb = dist_cb + ((lagrange(qp_cb) * (rate_cb + INDEX_RATE)) >> 7)
    cost_cr = dist_cr + ((lagrange(qp_cr) * rate_cr) >> 7)
    return min(MAX_COST, cost_cb + cost_cr)


def codable(levels_cb, levels_cr):
    return any(levels_cb[1:]) or any(levels_cr[1:])


def decide(cost0, candidates):
    """Return (index, cost, tie) from [(codable, cost) for index 1 and 2]."""
    index, cost, tie = 0, cost0, False
    for number, (usable, candidate) in enumerate(candidates, start=1):
        if not usable:
            continue
        if candidate < cost:
            index, cost = number, candidate
        elif candidate == cost:
            tie = True
    return index, cost, tie

# ----------------------------------------------------------------------------
# Pair
# ----------------------------------------------------------------------------


@dataclass
class Component:
    x: list
    y: list
    levels: list
    errors: list
    rate: int
    distortion: int


@dataclass
class PairResult:
    mode: int
    kernel_set: int
    transpose: int
    inputs: int
    kept: int
    index: int
    cost: int
    costs: tuple
    codable: tuple
    tie: bool
    components: dict = field(repr=False)
    beats: list = field(default_factory=list)


def evaluate_component(block, kernel, q, transpose, inputs, kept, outside):
    x = input_vector(block, inputs, transpose)
    y = forward(kernel, x)
    levels, errors = quantize_outputs(y, q, kept)
    rate = component_rate(levels, kept)
    loss = distortion(errors, x, y, rest_energy(block, inputs), outside)
    return Component(x, y, levels, errors, rate, loss)


def evaluate_pair(header0, header1, cb, cr, luma_map, kernels):
    m = intra_mode(header0["mode"], header0["luma_pos"], luma_map)
    m = wide_angle(m, header0["log2_w"], header0["log2_h"])
    set_number, transpose = kernel_set(m)
    inputs = input_count(header0["log2_w"], header0["log2_h"])
    kept = kept_outputs(header0["log2_w"], header0["log2_h"])

    components = {}
    candidates = []
    for index in (1, 2):
        kernel = kernels[index, set_number, inputs]
        cb_part = evaluate_component(cb, kernel, header0["qp_cb"], transpose, inputs, kept,
                                     header1["outside_cb"])
        cr_part = evaluate_component(cr, kernel, header0["qp_cr"], transpose, inputs, kept,
                                     header1["outside_cr"])
        components[index, "cb"] = cb_part
        components[index, "cr"] = cr_part
        cost = joint_cost(cb_part.distortion, cb_part.rate, header0["qp_cb"],
                          cr_part.distortion, cr_part.rate, header0["qp_cr"])
        candidates.append((codable(cb_part.levels, cr_part.levels), cost))

    index, cost, tie = decide(header0["cost0"], candidates)
    result = PairResult(
        mode=m,
        kernel_set=set_number,
        transpose=transpose,
        inputs=inputs,
        kept=kept,
        index=index,
        cost=cost,
        costs=(header0["cost0"], candidates[0][1], candidates[1][1]),
        codable=(candidates[0][0], candidates[1][0]),
        tie=tie,
        components=components,
    )

    header = pack_fields(RESULT_FIELDS, {
        "index":      index,
        "kernel_set": set_number,
        "transpose":  transpose,
        "codable1":   int(result.codable[0]),
        "codable2":   int(result.codable[1]),
        "cost":       cost,
    })
    result.beats = [header]
    if index:
        result.beats += level_beats(components[index, "cb"].levels)
        result.beats += level_beats(components[index, "cr"].levels)
    return result


def evaluate_beats(beats, luma_map, kernels):
    header0 = unpack_fields(HEADER0_FIELDS, beats[0])
    header1 = unpack_fields(HEADER1_FIELDS, beats[1])
    cb = beats_block(beats[2:18])
    cr = beats_block(beats[18:34])
    return evaluate_pair(header0, header1, cb, cr, luma_map, kernels)

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def run_stream(coef_beats, lmap_words, kernels):
    results = []
    ctu = 0
    position = 0
    while position < len(coef_beats):
        mode = coef_beats[position] & 0x7F
        if mode == MARKER_MODE:
            ctu += 1
            position += 1
            continue
        beats = coef_beats[position:position + PAIR_BEATS]
        if len(beats) != PAIR_BEATS:
            raise ValueError(f"pair at beat {position} is cut short")
        luma_map = lmap_words[MAP_WORDS * ctu:MAP_WORDS * (ctu + 1)]
        if mode in CCLM_MODES and len(luma_map) != MAP_WORDS:
            raise ValueError(f"CCLM pair at beat {position} has no map for CTU {ctu}")
        results.append(evaluate_beats(beats, luma_map, kernels))
        position += PAIR_BEATS
    return results, ctu


def summary(name, results):
    chosen = [sum(1 for result in results if result.index == n) for n in range(3)]
    uncodable = sum(1 for result in results if not all(result.codable))
    ties = sum(1 for result in results if result.tie)
    return (f"{name}: {len(results)} pairs, index 0/1/2 = {chosen[0]}/{chosen[1]}/{chosen[2]}, "
            f"uncodable {uncodable}, ties {ties}")


def check_vectors(folder):
    folder = Path(folder)
    kernels = kernels_from_words(read_hex(folder / "kernels.hex"))
    names = sorted(path.name[:-len(".coef.hex")] for path in folder.glob("*.coef.hex"))
    if not names:
        print(f"no vector sets in {folder}")
        return 1
    failures = 0
    for name in names:
        coef = read_hex(folder / f"{name}.coef.hex")
        lmap = read_hex(folder / f"{name}.lmap.hex")
        expected = read_hex(folder / f"{name}.res.hex")
        results, _ = run_stream(coef, lmap, kernels)
        beats = [beat for result in results for beat in result.beats]
        status = "ok" if beats == expected else "MISMATCH"
        if beats != expected:
            failures += 1
        print(f"{summary(name, results)} [{status}]")
    return 1 if failures else 0

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def selftest():
    checks = []

    def expect(name, got, wanted):
        checks.append((name, got, wanted))

    # wide angles, one row per aspect ratio
    for log2_w, log2_h, m, wanted in (
        (1, 1,  2,   2), (1, 1, 66,  66),
        (1, 0,  1,   1), (1, 0,  2,  67), (1, 0,  7,  72), (1, 0,  8,   8),
        (2, 0, 11,  76), (2, 0, 12,  12),
        (3, 0, 13,  78), (3, 0, 14,  14),
        (0, 1, 60,  60), (0, 1, 61,  -6), (0, 1, 66,  -1),
        (0, 2, 56,  56), (0, 2, 57, -10),
        (0, 3, 54,  54), (0, 3, 55, -12), (0, 3,  0,   0),
    ):
        expect(f"wide_angle({m}, {log2_w}, {log2_h})", wide_angle(m, log2_w, log2_h), wanted)

    # set table edges
    for m, wanted in (
        (-12, (1, 0)), (-1, (1, 0)), (0, (0, 0)), (1, (0, 0)), (2, (1, 0)),
        (12, (1, 0)), (13, (2, 0)), (23, (2, 0)), (24, (3, 0)), (34, (3, 0)),
        (35, (3, 1)), (44, (3, 1)), (45, (2, 1)), (55, (2, 1)), (56, (1, 1)),
        (66, (1, 1)), (67, (1, 1)), (80, (1, 1)),
    ):
        expect(f"kernel_set({m})", kernel_set(m), wanted)

    # chroma and luma modes
    luma_map = [0] * MAP_WORDS
    luma_map[5] = 0x4344_1200
    expect("reserved chroma mode", intra_mode(100, 0, luma_map), 0)
    expect("CCLM luma mode", intra_mode(82, 21, luma_map), 18)
    expect("CCLM luma mode 67", intra_mode(81, 23, luma_map), 0)
    expect("CCLM luma mode 68", intra_mode(83, 22, luma_map), 0)

    # class and kept outputs
    expect("inputs 8x8", input_count(1, 1), 48)
    expect("inputs 4x32", input_count(0, 3), 16)
    expect("kept 4x4", kept_outputs(0, 0), 8)
    expect("kept 8x8", kept_outputs(1, 1), 8)
    expect("kept 8x16", kept_outputs(1, 2), 16)
    expect("kept 4x8", kept_outputs(0, 1), 16)

    # input vector order, plain and transposed
    block = [[10 * r + c for c in range(8)] for r in range(8)]
    x = input_vector(block, 48, 0)
    expect("x[9] plain", x[9], 11)
    expect("x[32] plain", x[32], 40)
    expect("x[47] plain", x[47], 73)
    x = input_vector(block, 48, 1)
    expect("x[9] transposed", x[9], 11)
    expect("x[10] transposed", x[10], 21)
    expect("x[47] transposed", x[47], 37)
    expect("x[7] 4x4 transposed", input_vector(block, 16, 1)[7], 31)

    # forward rounding and clipping
    expect("forward -64", forward([[-1]], [64]), [0])
    expect("forward -65", forward([[-1]], [65]), [-1])
    expect("forward 63.5", forward([[127]], [64]), [64])
    expect("forward clip high", forward([[127, 127]], [32767, 32767]), [32767])
    expect("forward clip low", forward([[127, 127]], [-32768, -32768]), [-32768])

    # quantization at QP 0, 4 and 63
    expect("quantize 100 at QP 0", quantize(100, 0), (160, 0))
    expect("quantize -100 at QP 0", quantize(-100, 0), (-160, 0))
    expect("quantize 1 at QP 0", quantize(1, 0), (1, 0))
    expect("quantize -32768 at QP 0", quantize(-32768, 0), (-32767, 12289))
    expect("quantize 10 at QP 4", quantize(10, 4), (10, 0))
    expect("quantize 32767 at QP 4", quantize(32767, 4), (32767, 0))
    expect("quantize 607 at QP 63", quantize(607, 63), (0, 607))
    expect("quantize 608 at QP 63", quantize(608, 63), (1, -304))
    expect("quantize 1000 at QP 63", quantize(1000, 63), (1, 88))
    expect("quantize -32768 at QP 63", quantize(-32768, 63), (-36, -64))
    expect("quantize beyond K", quantize_outputs([5, -7], 4, 1), ([5, 0], [0, 7]))

    # rate
    expect("RT(0)", level_rate(0), 4)
    expect("RT(15)", level_rate(15), 111)
    expect("RT(16)", level_rate(16), 128)
    expect("RT(31)", level_rate(31), 128)
    expect("RT(32)", level_rate(32), 144)
    expect("RT(32767)", level_rate(32767), 288)
    expect("rate of K outputs", component_rate([1, -3] + [0] * 6 + [9] * 8, 8), 100)

    # distortion
    expect("distortion", distortion([1, -2], [3, 4], [4, 0], 7, 9), 5 + 9 + 7 + 9)
    expect("distortion floor", distortion([0], [3], [5], 0, 0), 0)

    # Lagrange multiplier
    expect("L(0)", lagrange(0), 0)
    expect("L(3)", lagrange(3), 1)
    expect("L(12)", lagrange(12), 9)
    expect("L(22)", lagrange(22), 92)
    expect("L(62)", lagrange(62), 950272)
    expect("L(63)", lagrange(63), 1196032)

    # cost, codable and decision
    expect("joint cost", joint_cost(100, 112, 12, 50, 128, 12), 100 + 9 + 50 + 9)
    expect("joint cost clamp", joint_cost(1 << 32, 0, 0, 0, 0, 0), MAX_COST)
    expect("codable DC only", codable([5] + [0] * 15, [-3] + [0] * 15), False)
    expect("codable none", codable([0] * 16, [0] * 16), False)
    expect("codable at 15", codable([0] * 16, [0] * 15 + [1]), True)
    expect("decide tie with cost0", decide(100, [(True, 100), (True, 101)]), (0, 100, True))
    expect("decide tie 1 and 2", decide(100, [(True, 90), (True, 90)]), (1, 90, True))
    expect("decide index 2", decide(100, [(True, 90), (True, 89)]), (2, 89, False))
    expect("decide uncodable", decide(100, [(False, 1), (False, 0)]), (0, 100, False))
    expect("decide cost0 zero", decide(0, [(True, 0), (True, 0)]), (0, 0, True))

    # header and result fields
    header0 = {"mode": 18, "qp_cb": 30, "qp_cr": 31, "log2_w": 1, "log2_h": 2,
               "luma_pos": 5, "cost0": 1000}
    expect("header 0", pack_fields(HEADER0_FIELDS, header0), 0x000007D0_02CBEF12)
    expect("header 0 back", unpack_fields(HEADER0_FIELDS, 0x000007D0_02CBEF12), header0)
    expect("coefficient beat", block_beats([[1, -1, 2, 3, 4, 5, 6, -32768]] * 8)[1],
           0x8000_0006_0005_0004)

    # kernel word layout: index 1, set 2, 8x8 class, output 9, input 5
    kernels = {(n, s, inputs): [[0] * inputs for _ in range(16)]
               for n in (1, 2) for s in range(4) for inputs in (48, 16)}
    kernels[1, 2, 48][9][5] = -2
    kernels[2, 3, 16][0][15] = 127
    words = kernel_words(kernels)
    expect("kernel word 1/133", words[256 + 133], 0xFE00)
    expect("kernel word 2/255", words[512 + 255], 0x7F)
    expect("kernel words back", kernels_from_words(words) == kernels, True)

    # whole 4x4 pair: identity kernel for index 1, zero kernel for index 2
    for s in range(4):
        kernels[1, s, 16] = [[128 if i == j else 0 for j in range(16)] for i in range(16)]
        kernels[2, s, 16] = [[0] * 16 for _ in range(16)]
    cb = [[0] * 8 for _ in range(8)]
    cr = [[0] * 8 for _ in range(8)]
    cb[0][0], cb[0][1], cr[1][0] = 10, 3, -2
    header0 = {"mode": 0, "qp_cb": 4, "qp_cr": 4, "log2_w": 0, "log2_h": 0,
               "luma_pos": 0, "cost0": 5}
    header1 = {"outside_cb": 0, "outside_cr": 0}
    result = evaluate_pair(header0, header1, cb, cr, None, kernels)
    expect("pair costs", result.costs, (5, 1, 113))
    expect("pair beats", result.beats, [
        0x0000_0001_0000_0101, 0x0000_0000_0003_000A, 0, 0, 0,
        0, 0x0000_0000_0000_FFFE, 0, 0,
    ])
    header0["cost0"] = 1
    result = evaluate_pair(header0, header1, cb, cr, None, kernels)
    expect("pair tie beats", result.beats, [0x0000_0001_0000_0100])

    failed = 0
    for name, got, wanted in checks:
        if got != wanted:
            failed += 1
            print(f"FAIL {name}: got {got!r}, expected {wanted!r}")
    print(f"selftest: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Reference model of the chroma LFNST lane.")
    parser.add_argument("--selftest", action="store_true",
                        help="check hand-worked values and exit 1 on a mismatch")
    parser.add_argument("--vectors", metavar="FOLDER",
                        help="evaluate every vector set in FOLDER against its result file")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.vectors:
        return check_vectors(arguments.vectors)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
