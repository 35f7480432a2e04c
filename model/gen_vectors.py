#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : test kernels and vector sets of the lane
# ============================================================================

import argparse
import math
import random
import sys
import tempfile
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lfnst_model as model  # noqa: E402

ROOT         = Path(__file__).resolve().parent.parent
CASES        = ROOT / "tests" / "cases"
VECTORS      = CASES / "vectors"
KERNEL_CASE  = "kernels"
SEARCH_LIMIT = 20000

RESERVED_MODES = list(range(67, 81)) + list(range(84, 127))
ALL_SIZES      = [f"{4 << w}x{4 << h}" for w in range(4) for h in range(4)]

# ----------------------------------------------------------------------------
# Test kernels
# ----------------------------------------------------------------------------


def orthonormal_rows(rng, rows, columns):
    basis = []
    while len(basis) < rows:
        vector = [rng.gauss(0.0, 1.0) for _ in range(columns)]
        for row in basis:
            dot = sum(p * q for p, q in zip(vector, row))
            vector = [p - dot * q for p, q in zip(vector, row)]
        norm = math.sqrt(sum(p * p for p in vector))
        if norm > 1e-6:
            basis.append([p / norm for p in vector])
    return basis


def make_kernels(seed):
    rng = random.Random(seed)
    kernels = {}
    for set_number in range(4):
        for index in (1, 2):
            for inputs in (48, 16):
                rows = orthonormal_rows(rng, 16, inputs)
                kernels[index, set_number, inputs] = [
                    [min(127, max(-128, math.floor(128 * value + 0.5))) for value in row]
                    for row in rows
                ]
    return kernels

# ----------------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------------


class Deck:
    """Shuffled cards, so that every weighted choice is seen in proportion."""

    def __init__(self, rng, weights):
        self.rng = rng
        self.cards = [name for name, count in weights.items() for _ in range(count)]
        self.pile = []

    def draw(self, exclude=()):
        for _ in range(2):
            for position, card in enumerate(self.pile):
                if card not in exclude:
                    return self.pile.pop(position)
            fresh = self.cards[:]
            self.rng.shuffle(fresh)
            self.pile += fresh
        raise ValueError(f"no card left outside {exclude}")


def clip16(value):
    return min(32767, max(-32768, value))


def quant_step(q):
    return 2.0 ** ((q - 4) / 6)


def parse_size(text):
    width, height = (int(part) for part in text.split("x"))
    return width.bit_length() - 3, height.bit_length() - 3


def empty_block():
    return [[0] * 8 for _ in range(8)]


def tu_positions(log2_w, log2_h):
    rows = min(8, 4 << log2_h)
    columns = min(8, 4 << log2_w)
    return [(r, c) for r in range(rows) for c in range(columns)]


def place_region(block, x, inputs, transpose):
    for value, (r, c) in zip(x, model.REGION[inputs]):
        if transpose:
            r, c = c, r
        block[r][c] = clip16(value)

# ----------------------------------------------------------------------------
# Luma maps
# ----------------------------------------------------------------------------


def region_map(rng):
    modes = [0] * 1024
    for top in range(0, 32, 8):
        for left in range(0, 32, 8):
            parent = rng.choice([0, 0, 1] + list(range(2, 67)))
            for row in range(top, top + 8, 4):
                for column in range(left, left + 8, 4):
                    mode = parent if rng.random() < 0.6 else rng.randint(0, 66)
                    for r in range(row, row + 4):
                        for c in range(column, column + 4):
                            modes[32 * r + c] = mode
    return modes


def random_map(rng):
    return [rng.randint(0, 66) if rng.random() < 0.8 else rng.randint(67, 255)
            for _ in range(1024)]


def pack_map(modes):
    return [sum(modes[4 * w + b] << (8 * b) for b in range(4)) for w in range(model.MAP_WORDS)]

# ----------------------------------------------------------------------------
# Vector set
# ----------------------------------------------------------------------------


class VectorSet:
    def __init__(self, name, case, kernels):
        self.name = name
        self.case = case
        self.kernels = kernels
        self.rng = random.Random(case["seed"])
        self.ctu_pairs = case["ctu_pairs"]
        self.cclm_free = set(case.get("cclm_free", []))

        sizes = case.get("sizes", "all")
        if sizes == "all":
            sizes = ALL_SIZES
        self.sizes = Deck(self.rng, {size: 1 for size in sizes})
        self.modes = Deck(self.rng, case["modes"])
        self.blocks = Deck(self.rng, case["blocks"])

        make_map = random_map if case.get("luma_map") == "random" else region_map
        self.maps = [make_map(self.rng) for _ in self.ctu_pairs]
        self.directed = [dict(spec) for spec in case.get("pair", [])]
        for spec in self.directed:
            if "luma" in spec:
                spec.setdefault("luma_pos", self.rng.randrange(1024))
                self.maps[spec.get("ctu", 0)][spec["luma_pos"]] = spec["luma"]
        self.luma = [pack_map(modes) for modes in self.maps]

    # header fields

    def draw_mode(self, log2_w, log2_h, ctu):
        exclude = ("cclm",) if ctu in self.cclm_free else ()
        kind = self.modes.draw(exclude)
        ratio = abs(log2_w - log2_h)
        if kind == "planar":
            return 0
        if kind == "dc":
            return 1
        if kind == "cclm":
            return self.rng.choice(model.CCLM_MODES)
        if kind == "reserved":
            return self.rng.choice(RESERVED_MODES)
        if kind == "wide" and log2_w > log2_h:
            return self.rng.randint(2, 8 + 2 * ratio if ratio > 1 else 8)
        if kind == "wide" and log2_h > log2_w:
            return self.rng.randint(60 - 2 * ratio if ratio > 1 else 60, 66)
        return self.rng.randint(2, 66)

    def kernel_choice(self, ctu, luma_pos, log2_w, log2_h):
        m = model.intra_mode(model.CCLM_MODES[0], luma_pos, self.luma[ctu])
        return model.kernel_set(model.wide_angle(m, log2_w, log2_h))

    def draw_luma_pos(self, ctu, log2_w, log2_h):
        # Prefer a position whose kernel choice differs in the neighbouring CTUs,
        # so that a read from the wrong bank changes the result.
        position = self.rng.randrange(1024)
        for _ in range(16):
            own = self.kernel_choice(ctu, position, log2_w, log2_h)
            neighbours = [n for n in (ctu - 1, ctu + 1) if 0 <= n < len(self.maps)]
            if all(self.kernel_choice(n, position, log2_w, log2_h) != own for n in neighbours):
                break
            position = self.rng.randrange(1024)
        return position

    def draw_qp(self):
        lowest, highest = self.case["qp"]
        qp_cb = self.rng.randint(lowest, highest)
        low, high = self.case.get("qp_cr", [0, 0])
        qp_cr = min(highest, max(lowest, qp_cb + self.rng.randint(low, high)))
        return qp_cb, qp_cr

    # coefficient blocks

    def draw_block(self, pattern, header0, shape, q):
        log2_w, log2_h = header0["log2_w"], header0["log2_h"]
        inputs, set_number, transpose = shape
        positions = tu_positions(log2_w, log2_h)
        block = empty_block()
        step = quant_step(q)
        amplitude = step * math.exp(self.rng.uniform(math.log(2), math.log(60)))
        decay = self.rng.uniform(0.55, 0.85)

        if pattern in ("plain", "kernel1", "kernel2"):
            for r, c in positions:
                block[r][c] = clip16(round(self.rng.gauss(0.0, amplitude * decay ** (r + c))))
        if pattern in ("kernel1", "kernel2"):
            kernel = self.kernels[int(pattern[-1]), set_number, inputs]
            spread = self.rng.uniform(0.6, 0.9)
            z = [self.rng.gauss(0.0, amplitude * spread ** i) for i in range(16)]
            x = [round(sum(z[i] * kernel[i][j] for i in range(16)) / 128) for j in range(inputs)]
            place_region(block, x, inputs, transpose)
        elif pattern == "first_row":
            kernel = self.kernels[1, set_number, inputs]
            scale = step * self.rng.uniform(0.8, 1.6)
            place_region(block, [round(scale * weight / 128) for weight in kernel[0]],
                         inputs, transpose)
        elif pattern == "sparse":
            region = [(r, c) for r, c in model.REGION[inputs] if (r, c) in positions]
            for r, c in self.rng.sample(region, self.rng.randint(1, 3)):
                size = self.rng.randint(1, max(1, round(2 * step)))
                block[r][c] = clip16(size * self.rng.choice((-1, 1)))
        elif pattern == "noise":
            limit = min(32767, round(step * self.rng.uniform(1, 200)))
            for r, c in positions:
                block[r][c] = self.rng.randint(-limit, limit)
        elif pattern in ("max", "min", "checker", "dc_max", "dc_min"):
            for r, c in positions:
                if pattern == "max" or (pattern == "checker" and (r + c) % 2 == 0):
                    block[r][c] = 32767
                elif pattern == "min" or pattern == "checker":
                    block[r][c] = -32768
            if pattern == "dc_max":
                block[0][0] = 32767
            if pattern == "dc_min":
                block[0][0] = -32768
        elif pattern not in ("zero", "plain"):
            raise ValueError(f"unknown block pattern {pattern}")
        return block

    def draw_outside(self, kind, block, header0):
        if isinstance(kind, int):
            return kind
        if kind == "tail":
            if header0["log2_w"] <= 1 and header0["log2_h"] <= 1:
                return 0
            energy = sum(value * value for row in block for value in row)
            return min(0xFFFFFFFF, int(energy * self.rng.uniform(0.05, 0.5)))
        if kind == "random":
            if self.rng.random() < 0.3:
                return 0
            return min(0xFFFFFFFF, int(2 ** self.rng.uniform(0, 32)))
        if kind != "zero":
            raise ValueError(f"unknown outside rule {kind}")
        return 0

    # cost0

    def plain_cost(self, header0, header1, cb, cr):
        total = 0
        positions = tu_positions(header0["log2_w"], header0["log2_h"])
        for block, q, outside in ((cb, header0["qp_cb"], header1["outside_cb"]),
                                  (cr, header0["qp_cr"], header1["outside_cr"])):
            loss = outside
            rate = 0
            for r, c in positions:
                level, error = model.quantize(block[r][c], q)
                loss += error * error
                rate += model.level_rate(abs(level))
            total += loss + ((model.lagrange(q) * rate) >> 7)
        return min(model.MAX_COST, total)

    def draw_cost0(self, rule, result, header0, header1, cb, cr):
        if isinstance(rule, int):
            return rule
        if rule == "max":
            return model.MAX_COST
        if rule == "j1":
            return result.costs[1]
        estimate = self.plain_cost(header0, header1, cb, cr)
        if rule == "estimate":
            return estimate
        if rule != "near":
            raise ValueError(f"unknown cost0 rule {rule}")
        usable = [cost for cost, ok in zip(result.costs[1:], result.codable) if ok]
        base = min(usable) if usable else estimate
        if self.rng.random() < 0.15:
            return base
        return min(model.MAX_COST, int(base * self.rng.uniform(0.6, 1.5)))

    # pairs

    def draw_pair(self, spec, ctu):
        if "size" in spec:
            log2_w, log2_h = parse_size(spec["size"])
        else:
            log2_w, log2_h = parse_size(self.sizes.draw())
        header0 = {"log2_w": log2_w, "log2_h": log2_h, "luma_pos": 0, "cost0": 0}
        header0["mode"] = spec["mode"] if "mode" in spec else self.draw_mode(log2_w, log2_h, ctu)
        if "luma_pos" in spec:
            header0["luma_pos"] = spec["luma_pos"]
        elif header0["mode"] in model.CCLM_MODES:
            header0["luma_pos"] = self.draw_luma_pos(ctu, log2_w, log2_h)
        elif self.case.get("noise_fields"):
            header0["luma_pos"] = self.rng.randrange(1024)
        header0["qp_cb"], header0["qp_cr"] = spec["qp"] if "qp" in spec else self.draw_qp()

        luma = self.luma[ctu]
        m = model.intra_mode(header0["mode"], header0["luma_pos"], luma)
        set_number, transpose = model.kernel_set(model.wide_angle(m, log2_w, log2_h))
        shape = (model.input_count(log2_w, log2_h), set_number, transpose)
        pattern = self.blocks.draw()
        cb_pattern = spec.get("cb", pattern)
        if "cr" in spec:
            cr_pattern = spec["cr"]
        else:
            cr_pattern = self.blocks.draw() if self.case.get("mixed_blocks") else pattern
        cb = self.draw_block(cb_pattern, header0, shape, header0["qp_cb"])
        cr = self.draw_block(cr_pattern, header0, shape, header0["qp_cr"])

        outside = spec.get("outside", [self.case.get("outside", "zero")] * 2)
        header1 = {
            "outside_cb": self.draw_outside(outside[0], cb, header0),
            "outside_cr": self.draw_outside(outside[1], cr, header0),
        }
        header0["cost0"] = model.MAX_COST
        result = model.evaluate_pair(header0, header1, cb, cr, luma, self.kernels)
        rule = spec.get("cost0", self.case.get("cost0", "estimate"))
        header0["cost0"] = self.draw_cost0(rule, result, header0, header1, cb, cr)
        result = model.evaluate_pair(header0, header1, cb, cr, luma, self.kernels)
        return header0, header1, cb, cr, result

    def directed_pair(self, spec, ctu):
        wanted = spec.get("expect")
        for _ in range(SEARCH_LIMIT):
            pair = self.draw_pair(spec, ctu)
            header0, _, _, _, result = pair
            if wanted is None or meets(wanted, result, header0["qp_cb"], header0["qp_cr"]):
                return pair
        raise RuntimeError(f"{self.name}: no pair found for {spec}")

    def build(self):
        coef = []
        lmap = []
        specs = []
        first_large = None
        for ctu, count in enumerate(self.ctu_pairs):
            lmap += pack_map(self.maps[ctu])
            directed = [spec for spec in self.directed if spec.get("ctu", 0) == ctu]
            for spec in directed + [{}] * count:
                header0, header1, cb, cr, result = self.directed_pair(spec, ctu)
                if first_large is None and result.inputs == 48:
                    first_large = len(coef)
                coef.append(model.pack_fields(model.HEADER0_FIELDS, header0))
                coef.append(model.pack_fields(model.HEADER1_FIELDS, header1))
                coef += model.block_beats(cb) + model.block_beats(cr)
                specs.append((spec, header0["qp_cb"], header0["qp_cr"]))
            noise = self.rng.getrandbits(57) if self.case.get("noise_fields") else 0
            coef.append(model.MARKER_MODE | (noise << 7))
        if first_large is None:
            raise RuntimeError(f"{self.name}: no pair of the 8x8 class")

        # replay the stream, so that packing and planted luma modes are checked too
        results, ctus = model.run_stream(coef, lmap, self.kernels)
        if ctus != len(self.ctu_pairs):
            raise RuntimeError(f"{self.name}: stream holds {ctus} CTUs")
        for (spec, qp_cb, qp_cr), result in zip(specs, results):
            if "expect" in spec and not meets(spec["expect"], result, qp_cb, qp_cr):
                raise RuntimeError(f"{self.name}: {spec} lost its property in the stream")
        least = self.case.get("min_each", 0)
        for index in range(3):
            if sum(1 for result in results if result.index == index) < least:
                raise RuntimeError(f"index {index} chosen fewer than {least} times in "
                                   f"{model.summary(self.name, results)}")

        res = [beat for result in results for beat in result.beats]
        meta = [len(coef), len(lmap), len(res), len(results), len(self.ctu_pairs), first_large]
        return coef, lmap, res, meta, results

# ----------------------------------------------------------------------------
# Directed properties
# ----------------------------------------------------------------------------


def beyond_kept(result, qp_cb, qp_cr):
    for component, q in (("cb", qp_cb), ("cr", qp_cr)):
        outputs = result.components[1, component].y[result.kept:]
        if any(model.quantize(value, q)[0] for value in outputs):
            return True
    return False


def meets(wanted, result, qp_cb, qp_cr):
    first = result.components[1, "cb"].levels[0], result.components[1, "cr"].levels[0]
    tests = {
        "index0":      lambda: result.index == 0,
        "index1":      lambda: result.index == 1,
        "index2":      lambda: result.index == 2,
        "uncodable":   lambda: not all(result.codable),
        "beyond_kept": lambda: result.index == 1 and beyond_kept(result, qp_cb, qp_cr),
        "dc_only":     lambda: not any(result.codable) and all(first),
        "tie_cost0":   lambda: result.index == 0 and result.codable[0]
                               and result.costs[1] == result.costs[0],
        "tie_index":   lambda: result.index == 1 and all(result.codable)
                               and result.costs[1] == result.costs[2],
    }
    return tests[wanted]()

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_hex(path, case_name, values, digits):
    lines = [f"// generated by model/gen_vectors.py from tests/cases/{case_name}.toml; do not edit"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    with open(CASES / f"{KERNEL_CASE}.toml", "rb") as handle:
        kernels = make_kernels(tomllib.load(handle)["seed"])
    write_hex(folder / "kernels.hex", KERNEL_CASE, model.kernel_words(kernels), 16)

    lines = []
    for path in sorted(CASES.glob("*.toml")):
        if path.stem == KERNEL_CASE:
            continue
        with open(path, "rb") as handle:
            case = tomllib.load(handle)
        coef, lmap, res, meta, results = VectorSet(path.stem, case, kernels).build()
        write_hex(folder / f"{path.stem}.coef.hex", path.stem, coef, 16)
        write_hex(folder / f"{path.stem}.lmap.hex", path.stem, lmap, 8)
        write_hex(folder / f"{path.stem}.res.hex", path.stem, res, 16)
        write_hex(folder / f"{path.stem}.meta.hex", path.stem, meta, 8)
        lines.append(model.summary(path.stem, results))
    return lines


def compare(fresh, committed):
    names = {path.name for path in fresh.glob("*.hex")} | {path.name for path in committed.glob("*.hex")}
    differences = []
    for name in sorted(names):
        new, old = fresh / name, committed / name
        if not old.exists():
            differences.append(f"{name}: missing from {committed}")
        elif not new.exists():
            differences.append(f"{name}: not generated any more")
        elif new.read_bytes() != old.read_bytes():
            differences.append(f"{name}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the lane's test kernels and vectors.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the committed files")
    arguments = parser.parse_args()

    if not arguments.check:
        for line in generate(VECTORS):
            print(line)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        lines = generate(Path(scratch))
        differences = compare(Path(scratch), VECTORS)
    for line in lines:
        print(line)
    for line in differences:
        print(f"FAIL {line}")
    print(f"vectors: {'differ from' if differences else 'match'} the committed files")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
