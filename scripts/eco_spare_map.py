#!/usr/bin/env python3
# ============================================================================
# eco_spare_map.py : metal-only patch onto the placed spare cells
# ============================================================================

import argparse
import hashlib
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import (WIDTH, PatchError, Evaluator, base_name, compile_function, cone_module,  # noqa: E402
                       endpoints, leaf_value, patched_scope, read_liberty, unproven_points, write_cones)
from scan_chains import Netlist, NetlistError, model_directions  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(nand2|nor2|inv|aoi22|oai22|buf)$")
SPARE_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "buf": ("A",),
              "aoi22": ("A1", "A2", "B1", "B2"), "oai22": ("A1", "A2", "B1", "B2")}
SPARE_OUTPUT = {"nand2": "Y", "nor2": "Y", "inv": "Y", "buf": "Y", "aoi22": "Y", "oai22": "Y"}
WEAK = ("nand2", "nor2")
# The larger spares are few, so a patch that takes one costs a little more
SCARCE = {"aoi22": 1.4, "oai22": 1.4, "buf": 1.4}
CORE_CLOCK = "clk_core"
CHUNK = 512
MAX_ROUNDS = 24


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(def_path, sizes):
    """Cell centres and port places in um, by netlist name."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise MapError(f"{def_path} has no COMPONENTS")
    entries = section.group(2).count(";")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section.group(2)):
        name, master, x, y, _ = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        places[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if len(places) != entries or entries != int(section.group(1)):
        raise MapError(f"{def_path}: {len(places)} placed components read of {section.group(1)}")
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            places["port:" + name.group(1).replace("\\", "")] = (int(place.group(1)) / units,
                                                                 int(place.group(2)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

class Patterns:
    """Uniform patterns, then patterns drawn around each counterexample."""

    def __init__(self):
        self.examples = []

    @property
    def width(self):
        return WIDTH + CHUNK * len(self.examples)

    @property
    def mask(self):
        return (1 << self.width) - 1

    def leaf(self, key):
        value = leaf_value(key)
        for index, example in enumerate(self.examples):
            seed = int.from_bytes(hashlib.sha256(f"{key}/{index}".encode()).digest()[:8], "big")
            generator = random.Random(seed)
            bit = example.get(key, generator.getrandbits(1))
            chunk = (1 << CHUNK) - 1 if bit else 0
            # A quarter of the chunk keeps the example exactly; the rest flips
            # each leaf with a small chance, so that the region's edges are met
            flips = 0
            for quarter, rate in enumerate((0, 32, 16, 8)):
                if rate:
                    for position in range(quarter * CHUNK // 4, (quarter + 1) * CHUNK // 4):
                        if generator.randrange(rate) == 0:
                            flips |= 1 << position
            value |= (chunk ^ flips) << (WIDTH + index * CHUNK)
        return value


class ConeEvaluator:
    """Values of the nets of some cones, with nets forced where asked."""

    def __init__(self, netlist, functions, sequential, patterns):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.patterns = patterns
        self.keys = Evaluator(netlist, functions, sequential, "cones")
        self.compiled = {}
        self.leaves = {}

    def is_gate(self, master):
        return self.keys.is_gate(master)

    def inputs(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        return name, master, pin, {p: self.netlist.net(nets[0]) for p, nets in pins.items()
                                   if nets and p != pin and p not in self.functions[master]}

    def order(self, roots):
        """Cone nets, inputs first."""
        order = []
        state = {}
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if state.get(net) == 2:
                    continue
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 1:
                    raise MapError(f"combinational loop at {net}")
                state[net] = 1
                stack.append((net, True))
                if self.is_leaf(net):
                    continue
                for source in self.inputs(net)[3].values():
                    if state.get(source) != 2:
                        stack.append((source, False))
        return order

    def is_leaf(self, net):
        return net.startswith("const:") or self.keys.leaf_key(net) is not None or net not in self.netlist.driver

    def leaf(self, net):
        if net not in self.leaves:
            constant = re.fullmatch(r"const:\d+'[bB]([01])", net)
            if constant:
                self.leaves[net] = self.patterns.mask if constant.group(1) == "1" else 0
            elif net not in self.netlist.driver:
                raise MapError(f"net {net} has no driver")
            else:
                self.leaves[net] = self.patterns.leaf(self.keys.leaf_key(net))
        return self.leaves[net]

    def gate(self, master, pin, values):
        code = self.compiled.get((master, pin))
        if code is None:
            code = self.compiled[(master, pin)] = compile_function(self.functions[master][pin])
        return eval(code, {"MASK": self.patterns.mask}, {"v": values}) & self.patterns.mask

    def run(self, order, forced=None, pins=None):
        """Every net of the order; forced nets take the given values, and
        pins = {(instance, pin): value} replaces what single pins see."""
        forced = forced or {}
        pins = pins or {}
        values = {}
        for net in order:
            if net in forced:
                values[net] = forced[net]
            elif self.is_leaf(net):
                values[net] = self.leaf(net)
            else:
                name, master, pin, sources = self.inputs(net)
                seen = {p: pins.get((name, p), values[n]) for p, n in sources.items()}
                values[net] = self.gate(master, pin, seen)
        return values


# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------

def counterexample(new_eval, old_eval, new_net, old_net, work, label):
    """Leaf values where the two nets differ, from the SAT solver of Yosys, or
    None where they are proved equal."""
    work.mkdir(parents=True, exist_ok=True)
    leaf_names = {}
    new_body = cone_module("gold", new_eval, [(label, new_net)], leaf_names, "new")
    old_body = cone_module("gate", old_eval, [(label, old_net)], leaf_names, "old")
    write_cones(work / "gold.v", "gold", new_body, leaf_names, 1)
    write_cones(work / "gate.v", "gate", old_body, leaf_names, 1)
    script = ("read_verilog gold.v gate.v; miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; sat -prove trigger 0 -show-inputs miter")
    result = subprocess.run(["yosys", "-p", script], cwd=work, capture_output=True, text=True)
    (work / "sat.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise MapError(f"the SAT run failed, see {work / 'sat.log'}")
    if "no model found: SUCCESS" in result.stdout:
        return None
    if "model found: FAIL" not in result.stdout:
        raise MapError(f"no SAT verdict in {work / 'sat.log'}")
    keys = {name: key for key, name in leaf_names.items()}
    example = {}
    for name, value in re.findall(r"^\s*\\in_(leaf_\d+)\s+(\d+)\s", result.stdout, re.MULTILINE):
        example[keys[name]] = int(value) & 1
    if not example and leaf_names:
        raise MapError(f"the counterexample in {work / 'sat.log'} is not read")
    return example


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def spare_inventory(netlist, places):
    """Free spare gates by group: inputs on the group's tie net, output open."""
    groups = defaultdict(dict)
    for name, (master, pins) in netlist.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        column, row, kind = match.groups()
        group = f"spare_{column}_{row}"
        tie = f"{group}_low"
        output = pins.get(SPARE_OUTPUT[kind])
        tied = all(netlist.net(pins[pin][0]) == tie for pin in SPARE_PINS[kind] if pins.get(pin))
        free = tied and not output
        if name not in places:
            raise MapError(f"spare {name} is not placed in the DEF")
        groups[group][kind] = {"name": name, "master": master, "free": free, "place": places[name]}
    if not groups:
        raise MapError("the netlist has no spare gates")
    return groups


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# Ways to realise the signal T that enters a slot, and the spare gates that
# each way takes for each kind of slot. "pin" and "replace" slots take T as
# it is; an "or" slot becomes n | T and an "and" slot n & T.
def templates(slot_kind, form):
    """Spare gates as (kind, {pin: source}), the last one driving the slot;
    sources are 'n' (the slot's own net), 'a', 'b' or the index of an earlier gate."""
    plain = {
        "net": [],
        "inv": [("inv", {"A": "a"})],
        "nand": [("nand2", {"A": "a", "B": "b"})],
        "nor": [("nor2", {"A": "a", "B": "b"})],
        "and": [("nand2", {"A": "a", "B": "b"}), ("inv", {"A": 0})],
        "or": [("nor2", {"A": "a", "B": "b"}), ("inv", {"A": 0})],
    }
    if slot_kind in ("pin", "replace"):
        return [plain[form]] if form in plain else []
    if slot_kind == "or":
        return {
            "net": [[("nor2", {"A": "n", "B": "a"}), ("inv", {"A": 0})]],
            "inv": [[("inv", {"A": "n"}), ("nand2", {"A": 0, "B": "a"})]],
            "and": [[("aoi22", {"A1": "a", "A2": "b", "B1": "n", "B2": "n"}), ("inv", {"A": 0})],
                    [("nand2", {"A": "a", "B": "b"}), ("inv", {"A": "n"}), ("nand2", {"A": 0, "B": 1})]],
            "nor": [[("nor2", {"A": "a", "B": "b"}), ("nor2", {"A": "n", "B": 0}), ("inv", {"A": 1})]],
        }.get(form, [])
    if slot_kind == "and":
        return {
            "net": [[("nand2", {"A": "n", "B": "a"}), ("inv", {"A": 0})]],
            "inv": [[("inv", {"A": "n"}), ("nor2", {"A": 0, "B": "a"})]],
            "or": [[("oai22", {"A1": "a", "A2": "b", "B1": "n", "B2": "n"}), ("inv", {"A": 0})],
                   [("nor2", {"A": "a", "B": "b"}), ("inv", {"A": "n"}), ("nor2", {"A": 0, "B": 1})]],
            "nand": [[("nand2", {"A": "a", "B": "b"}), ("nand2", {"A": "n", "B": 0}), ("inv", {"A": 1})]],
        }.get(form, [])
    raise MapError(f"slot kind {slot_kind}")


def template_cost(gates):
    return sum(SCARCE.get(kind, 1.0) for kind, _ in gates)


def form_value(form, a, b, mask):
    return {"net": lambda: a, "inv": lambda: mask ^ a, "and": lambda: a & b, "or": lambda: a | b,
            "nand": lambda: mask ^ (a & b), "nor": lambda: mask ^ (a | b)}[form]()


class Endpoint:
    def __init__(self, key, register, pin, old_net, new_net):
        self.key = key
        self.register = register
        self.pin = pin
        self.old_net = old_net
        self.new_net = new_net


class Mapper:
    def __init__(self, arguments):
        self.arguments = arguments
        self.functions, self.sequential, self.clock_pins = read_liberty(arguments.liberty)
        directions = model_directions(arguments.models)
        self.old = Netlist(arguments.old, directions)
        self.new = Netlist(arguments.new, directions)
        self.old_eval = Evaluator(self.old, self.functions, self.sequential, "layout")
        self.new_eval = Evaluator(self.new, self.functions, self.sequential, "resynthesized")
        self.places = read_placement(arguments.def_file, read_sizes(arguments.lef))
        self.groups = spare_inventory(self.old, self.places)
        self.work = Path(arguments.work)
        self.used = set()
        self.clock_of = {}

    # Changed endpoints, found by function as in ECO 1: patterns first, and
    # the SAT solver for the endpoints of the patched modules that patterns
    # leave equal
    def changed_endpoints(self):
        scope, self.modules = patched_scope(self.arguments.rtl_patch, self.arguments.top_rtl)
        old_points = endpoints(self.old, self.old_eval, self.clock_pins)
        new_points = endpoints(self.new, self.new_eval, self.clock_pins)
        missing = sorted(key for key in new_points if key not in old_points)
        if missing:
            raise MapError(f"endpoints of the new netlist that the layout lacks: {missing[:5]}")
        differing, to_prove, outside = [], [], []
        for key in sorted(new_points):
            new_net = new_points[key][3]
            old_net = old_points[key][3]
            inside = key.startswith("port:") or any(key.startswith(prefix) for prefix in scope)
            if self.new_eval.value(new_net) != self.old_eval.value(old_net):
                (differing if inside else outside).append(key)
            elif inside:
                to_prove.append((key, new_net, old_net))
        if outside:
            raise MapError(f"endpoints outside the patched modules differ: {outside[:5]}")
        unproven = unproven_points(self.new_eval, self.old_eval, to_prove, self.work / "endpoints")
        self.compared = len(new_points)
        self.proved = len(to_prove) - len(unproven)
        found = []
        for key in sorted(set(differing) | unproven):
            name, pin, _, old_net = old_points[key]
            if name == "port":
                raise MapError(f"output port {pin} changes; a metal-only patch reaches registers only")
            found.append(Endpoint(key, name, pin, old_net, new_points[key][3]))
        if not found:
            raise MapError("no endpoint changes")
        return found

    # Clock domain of a register leaf, for the crossing rule
    def leaf_clock(self, net):
        key = self.old_eval.leaf_key(net)
        if key is None or not key.startswith("cell:"):
            return None
        name = self.old.driver[net][0]
        if name not in self.clock_of:
            master, pins = self.old.instances[name]
            clock = None
            for pin in pins:
                if pin in self.clock_pins.get(master, ()) or pin in ("CLK", "clk"):
                    clock = self.clock_root(self.old.net(pins[pin][0]))
            self.clock_of[name] = clock
        return self.clock_of[name]

    def clock_root(self, net):
        for _ in range(64):
            driver = self.old.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            master, pins = self.old.instances[name]
            sources = [nets for p, nets in pins.items() if nets and self.old.directions[master].get(p) == "input"]
            if not sources:
                return None
            net = self.old.net(sources[0][0])
        return None

    def place_of_net(self, net):
        driver = self.old.driver.get(net)
        if driver is None:
            raise MapError(f"net {net} has no driver")
        name, pin = driver
        key = f"port:{pin}" if name == "port" else name
        if key not in self.places:
            raise MapError(f"{key} is not placed")
        return self.places[key]

    def exclusive_nets(self, endpoint, order):
        """Cone nets all of whose loads lie in the cone and lead only to the endpoint."""
        in_cone = set(order)
        exclusive = {endpoint.old_net} if all(load == (endpoint.register, endpoint.pin)
                                             for load in self.old.loads[endpoint.old_net]) else set()
        if not exclusive:
            return exclusive
        for net in reversed(order):
            if net in exclusive or net not in in_cone:
                continue
            loads = self.old.loads.get(net, [])
            ok = bool(loads)
            for name, pin in loads:
                if (name, pin) == (endpoint.register, endpoint.pin):
                    continue
                if name == "port":
                    ok = False
                    break
                master = self.old.master(name)
                outputs = self.old.pin_nets(name, "output")
                if not (master in self.functions and self.old_eval.is_gate(master)) or \
                        not all(output in exclusive for output in outputs):
                    ok = False
                    break
            if ok:
                exclusive.add(net)
        return exclusive

    def core_support(self, cones, order):
        """Nets whose cone holds a register of the core clock."""
        tainted = set()
        for net in order:
            if net.startswith("const:"):
                continue
            if cones.is_leaf(net):
                if self.leaf_clock(net) == CORE_CLOCK:
                    tainted.add(net)
                continue
            if any(source in tainted for source in cones.inputs(net)[3].values()):
                tainted.add(net)
        return tainted

    # Slots: places where a new signal T can enter the endpoint's cone, each
    # with the endpoint's value for T at 0 and at 1 on every pattern
    def slots(self, endpoint, cones, order, values, exclusive, tainted):
        target = values["__new__"]
        mask = cones.patterns.mask
        found = []
        for net in order:
            if net not in exclusive or net in tainted:
                continue
            if cones.is_leaf(net):
                continue
            low = cones.run(order, forced={net: 0})[endpoint.old_net]
            high = cones.run(order, forced={net: mask})[endpoint.old_net]
            mux = lambda v: (high & v) | (low & (mask ^ v))  # noqa: E731
            own = values[net]
            found.append(("replace", net, None, mux(0), mux(mask)))
            found.append(("or", net, None, mux(own), mux(mask)))
            found.append(("and", net, None, mux(0), mux(own)))
            name, master, pin, sources = cones.inputs(net)
            for input_pin, source in sources.items():
                seen = {p: values[n] for p, n in sources.items()}
                seen[input_pin] = 0
                at_low = cones.gate(master, pin, seen)
                seen[input_pin] = mask
                at_high = cones.gate(master, pin, seen)
                found.append(("pin", net, (name, input_pin), mux(at_low), mux(at_high)))
        slots = []
        for kind, net, pin, at_low, at_high in found:
            good_low = mask ^ (at_low ^ target)
            good_high = mask ^ (at_high ^ target)
            if (good_low | good_high) != mask:
                continue
            slots.append({"kind": kind, "net": net, "pin": pin,
                          "must1": good_high & (mask ^ good_low), "must0": good_low & (mask ^ good_high)})
        return slots

    def candidates(self, slot, values, nets, mask):
        """Forms of T over existing nets that meet the slot on every pattern."""
        must1, must0 = slot["must1"], slot["must0"]
        found = []
        for net in nets:
            value = values[net]
            if (must1 & ~value) == 0 and (value & must0) == 0:
                found.append(("net", net, None))
            inverse = mask ^ value
            if (must1 & ~inverse) == 0 and (inverse & must0) == 0:
                found.append(("inv", net, None))
        # Pairs: each input is filtered alone first
        ones = [n for n in nets if (must1 & ~values[n]) == 0]
        zeros = [n for n in nets if (values[n] & must0) == 0]
        for a, b in itertools.combinations(ones, 2):
            if (values[a] & values[b] & must0) == 0:
                found.append(("and", a, b))
        for a, b in itertools.combinations(zeros, 2):
            if (must1 & ~(values[a] | values[b])) == 0:
                found.append(("or", a, b))
        for a, b in itertools.combinations([n for n in nets if (must0 & ~values[n]) == 0], 2):
            if (must1 & values[a] & values[b]) == 0:
                found.append(("nand", a, b))
        for a, b in itertools.combinations([n for n in nets if (values[n] & must1) == 0], 2):
            if (must0 & ~(values[a] | values[b])) == 0:
                found.append(("nor", a, b))
        return found

    def sink_place(self, slot):
        if slot["kind"] == "pin":
            return self.places[slot["pin"][0]]
        loads = [self.places[name] for name, _ in self.old.loads[slot["net"]] if name in self.places]
        if not loads:
            raise MapError(f"net {slot['net']} has no placed load")
        return loads[0]

    def supports(self, cones, order):
        """Leaf keys in the cone of each net."""
        found = {}
        for net in order:
            if net.startswith("const:"):
                found[net] = frozenset()
            elif cones.is_leaf(net):
                found[net] = frozenset([cones.keys.leaf_key(net)])
            else:
                found[net] = frozenset().union(*(found[n] for n in cones.inputs(net)[3].values()))
        return found

    def change_support(self, endpoint, old_cones, new_cones, order):
        """Leaf keys whose flip changes where the old and new endpoint differ."""
        new_order = new_cones.order([endpoint.new_net])
        mask = old_cones.patterns.mask

        def difference(old_forced, new_forced):
            old_value = old_cones.run(order, forced=old_forced)[endpoint.old_net]
            new_value = new_cones.run(new_order, forced=new_forced)[endpoint.new_net]
            return old_value ^ new_value

        base = difference({}, {})
        old_leaves = {old_cones.keys.leaf_key(n): n for n in order if not n.startswith("const:") and old_cones.is_leaf(n)}
        new_leaves = {new_cones.keys.leaf_key(n): n for n in new_order
                      if not n.startswith("const:") and new_cones.is_leaf(n)}
        found = set()
        for key in set(old_leaves) | set(new_leaves):
            old_forced = {old_leaves[key]: mask ^ old_cones.leaf(old_leaves[key])} if key in old_leaves else {}
            new_forced = {new_leaves[key]: mask ^ new_cones.leaf(new_leaves[key])} if key in new_leaves else {}
            if difference(old_forced, new_forced) != base:
                found.add(key)
        return found

    def direct_options(self, endpoint, cones, order, siblings, values, exclusive, allowed, support):
        """Patches that move one pin and add no gate: the endpoint's input onto
        a net in reach that already carries the new function, or an input of a
        gate that only the endpoint uses onto a spare group's tie net. They
        take gates out of a path and put none in, so the crossing rule, which
        keeps new logic off the paths from the core clock, does not bar them."""
        target = values["__new__"]
        reach = self.arguments.reach
        found = []
        if endpoint.old_net in exclusive:
            slot = {"kind": "replace", "net": endpoint.old_net, "pin": None}
            register = self.places[endpoint.register]
            for net in siblings:
                if net == endpoint.old_net or net.startswith("const:") or net not in self.old.driver:
                    continue
                if values.get(net) != target or not support[net] <= allowed:
                    continue
                # A net already wired to a gate beside the register is in reach
                # wherever its driver stands
                pins = [self.place_of_net(net)] + [self.places[name] for name, _ in self.old.loads.get(net, [])
                                                   if name in self.places]
                span = min(distance(place, register) for place in pins)
                if span <= reach:
                    found.append((span / self.arguments.wire_per_cell, slot, "net", net, None, [], span))
        ties = [(self.place_of_net(f"{group}_low"), f"{group}_low") for group in sorted(self.groups)]
        for net in order:
            if net not in exclusive or cones.is_leaf(net):
                continue
            name, _, _, sources = cones.inputs(net)
            for input_pin in sorted(sources):
                if cones.run(order, pins={(name, input_pin): 0})[endpoint.old_net] != target:
                    continue
                span, tie = min((distance(place, self.places[name]), tie) for place, tie in ties)
                if span <= reach:
                    slot = {"kind": "pin", "net": net, "pin": (name, input_pin)}
                    found.append((span / self.arguments.wire_per_cell, slot, "net", tie, None, [], span))
        return found

    def anchors(self, slot):
        """Where the patch may sit: at the slot's driver or at its load."""
        return [self.place_of_net(slot["net"]), self.sink_place(slot)]

    def assign_spares(self, gates, slot, a, b):
        """Nearest free spares for the gates, within reach, weak gates on short nets."""
        reach = self.arguments.reach
        sources = {"n": self.place_of_net(slot["net"])}
        if a:
            sources["a"] = self.place_of_net(a)
        if b:
            sources["b"] = self.place_of_net(b)
        sink = self.sink_place(slot)
        anchors = self.anchors(slot)
        choices = []
        for kind, _ in gates:
            near = sorted((min(distance(spare["place"], anchor) for anchor in anchors), spare["name"])
                          for group in self.groups.values() for k, spare in group.items()
                          if k == kind and spare["free"] and spare["name"] not in self.used)
            near = [entry for entry in near if entry[0] <= reach]
            if not near:
                return None
            choices.append([name for _, name in near[:8]])
        best = None
        for picked in itertools.product(*choices):
            if len(set(picked)) < len(picked):
                continue
            places = [self.places[name] for name in picked]
            length = 0.0
            weak_ok = True
            for index, (kind, pins) in enumerate(gates):
                for source in pins.values():
                    origin = places[source] if isinstance(source, int) else sources[source]
                    length += distance(origin, places[index])
                loads = [places[j] for j, (_, other) in enumerate(gates) if index in other.values()]
                if index == len(gates) - 1:
                    loads.append(sink)
                span = max((distance(places[index], load) for load in loads), default=0.0)
                length += span
                if kind in WEAK and span > self.arguments.weak_net:
                    weak_ok = False
            if weak_ok and (best is None or length < best[0]):
                best = (length, picked)
        return best

    def map_endpoint(self, endpoint):
        patterns = Patterns()
        example = counterexample(self.new_eval, self.old_eval, endpoint.new_net, endpoint.old_net,
                                 self.work / f"cex_{self.slug(endpoint)}_0", "point")
        if example is None:
            raise MapError(f"{endpoint.key}: old and new cones are proved equal")
        patterns.examples.append(example)
        tried = []
        for round_index in range(1, MAX_ROUNDS + 1):
            old_cones = ConeEvaluator(self.old, self.functions, self.sequential, patterns)
            new_cones = ConeEvaluator(self.new, self.functions, self.sequential, patterns)
            order = old_cones.order([endpoint.old_net])
            siblings = old_cones.order([endpoint.old_net] + self.bus_nets(endpoint))
            values = old_cones.run(siblings)
            values["__new__"] = new_cones.run(new_cones.order([endpoint.new_net]))[endpoint.new_net]
            exclusive = self.exclusive_nets(endpoint, order)
            tainted = self.core_support(old_cones, order)
            slots = self.slots(endpoint, old_cones, order, values, exclusive, tainted)
            # T may be any net of the cone that no core register reaches, or a
            # net in the cone of another register of the same bus
            tainted |= self.core_support(old_cones, siblings)
            # T is built only from leaves that the change itself depends on, so
            # that no patch leans on a state that the bench never reaches
            allowed = self.change_support(endpoint, old_cones, new_cones, order)
            support = self.supports(old_cones, siblings)
            nets = [n for n in siblings if n not in tainted and not n.startswith("const:") and n in self.old.driver
                    and support[n] <= allowed]
            options = []
            for slot in slots:
                sink = self.sink_place(slot)
                anchors = self.anchors(slot)
                near = [n for n in nets if min(distance(self.place_of_net(n), anchor) for anchor in anchors)
                        <= self.arguments.reach]
                for form, a, b in self.candidates(slot, values, near, patterns.mask):
                    if slot["kind"] in ("replace", "pin") and form == "net" and a == slot["net"]:
                        continue
                    if slot["kind"] == "pin" and form == "net" and a == self.old.pin_net(*slot["pin"]):
                        continue
                    span = sum(distance(self.place_of_net(net), sink) for net in (a, b) if net)
                    for gates in templates(slot["kind"], form):
                        cost = template_cost(gates) + span / self.arguments.wire_per_cell
                        options.append((cost, slot, form, a, b, gates, span))
            options += self.direct_options(endpoint, old_cones, order, siblings, values, exclusive, allowed, support)
            options.sort(key=lambda option: (option[0], option[6]))
            accepted = None
            for cost, slot, form, a, b, gates, span in options:
                signature = (slot["kind"], slot["net"], slot["pin"], form, a, b, tuple(k for k, _ in gates))
                if signature in tried:
                    continue
                placed = self.assign_spares(gates, slot, a, b) if gates else (span, ())
                if placed is None:
                    continue
                tried.append(signature)
                patch = self.patch_of(endpoint, slot, form, a, b, gates, placed[1])
                example = self.check(endpoint, patch, round_index)
                if example is None:
                    accepted = (cost, placed[0], patch)
                    break
                patterns.examples.append(example)
                break
            if accepted:
                self.used.update(patch["spares"])
                patch["cost"], patch["wire"], patch["rounds"] = accepted[0], accepted[1], round_index
                return patch
            if not options or all((o[1]["kind"], o[1]["net"], o[1]["pin"], o[2], o[3], o[4],
                                   tuple(k for k, _ in o[5])) in tried for o in options):
                break
        raise MapError(f"{endpoint.key}: no patch onto the spares in reach after {len(tried)} tries")

    def bus_nets(self, endpoint):
        """Input nets of the same pin of the other registers of the endpoint's bus."""
        bus = re.sub(r"\[\d+\].*$", "[", base_name(endpoint.register))
        nets = []
        for name, (master, pins) in self.old.instances.items():
            if name != endpoint.register and name.startswith(bus) and pins.get(endpoint.pin):
                nets.append(self.old.net(pins[endpoint.pin][0]))
        return nets

    @staticmethod
    def slug(endpoint):
        return re.sub(r"\W+", "_", endpoint.key).strip("_")

    def patch_of(self, endpoint, slot, form, a, b, gates, spares):
        """Connections of the patch: (instance, pin, net), and the new nets."""
        moves = []
        new_nets = []
        outputs = []
        for index, (kind, pins) in enumerate(gates):
            spare = spares[index]
            net = f"eco2_{spare}"
            new_nets.append(net)
            outputs.append(net)
            moves.append((spare, SPARE_OUTPUT[kind], net))
            for pin, source in pins.items():
                source_net = outputs[source] if isinstance(source, int) else {"n": slot["net"], "a": a, "b": b}[source]
                moves.append((spare, pin, source_net))
        if gates:
            result = outputs[-1]
        else:
            result = a
        if slot["kind"] == "pin":
            moves.append((slot["pin"][0], slot["pin"][1], result))
        else:
            for name, pin in list(self.old.loads[slot["net"]]):
                if name in spares:
                    continue
                moves.append((name, pin, result))
        return {"endpoint": endpoint.key, "slot": slot["kind"], "net": slot["net"], "pin": slot["pin"],
                "form": form, "a": a, "b": b, "gates": [kind for kind, _ in gates], "spares": list(spares),
                "moves": moves, "new_nets": new_nets}

    def apply(self, patch):
        saved = {}
        for name, pin, net in patch["moves"]:
            master, pins = self.old.instances[name]
            if name not in saved:
                saved[name] = (master, {p: list(n) for p, n in pins.items()})
            pins[pin] = [net]
        self.old.connect()
        return saved

    def undo(self, saved):
        for name, entry in saved.items():
            self.old.instances[name] = entry
        self.old.connect()

    def check(self, endpoint, patch, round_index):
        """A counterexample of the patched cone against the new one, or None once proved."""
        saved = self.apply(patch)
        try:
            patched_eval = Evaluator(self.old, self.functions, self.sequential, "patched")
            net = self.old.net(self.old.instances[endpoint.register][1][endpoint.pin][0])
            return counterexample(self.new_eval, patched_eval, endpoint.new_net, net,
                                  self.work / f"cex_{self.slug(endpoint)}_{round_index}", "point")
        finally:
            self.undo(saved)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def write_inventory(mapper, changed, path):
    reference = []
    cones = ConeEvaluator(mapper.old, mapper.functions, mapper.sequential, Patterns())
    for endpoint in changed:
        reference.append(mapper.places[endpoint.register])
        order = cones.order([endpoint.old_net])
        for net in mapper.exclusive_nets(endpoint, order):
            if not cones.is_leaf(net):
                reference.append(mapper.place_of_net(net))
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_spare_map.py from the release layout; do not edit.\n")
        out.write(f"# spare groups within {mapper.arguments.reach:.0f} um of a changed register or of a gate\n")
        out.write("# that only a changed register's input uses; free gates are tied and open\n")
        out.write(f"{'group':<14} {'x um':>7} {'y um':>7} {'reach um':>9}  free gates\n")
        for group in sorted(mapper.groups):
            cells = mapper.groups[group]
            place = next(iter(cells.values()))["place"]
            nearest = min(distance(place, other) for other in reference)
            if nearest > mapper.arguments.reach:
                continue
            free = " ".join(kind for kind in ("nand2", "nor2", "inv", "aoi22", "oai22", "buf")
                            if kind in cells and cells[kind]["free"])
            out.write(f"{group:<14} {place[0]:7.1f} {place[1]:7.1f} {nearest:9.1f}  {free}\n")


def write_edits(patches, path):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_spare_map.py; do not edit.\n")
        for patch in patches:
            out.write(f"# {patch['endpoint']}: {patch['slot']} slot at {patch['net']}, {patch['form']}\n")
            for net in patch["new_nets"]:
                out.write(f"eco2_net {{{net}}}\n")
            for name, pin, net in patch["moves"]:
                out.write(f"eco2_connect {{{name}}} {pin} {{{net}}}\n")


def write_report(mapper, changed, patches, path):
    with open(path, "w") as out:
        out.write(f"modules changed      {' '.join(mapper.modules)}\n")
        out.write(f"endpoints compared   {mapper.compared}\n")
        out.write(f"endpoints proved     {mapper.proved}\n")
        out.write(f"endpoints changed    {len(changed)}\n")
        out.write(f"spare gates used     {sum(len(p['spares']) for p in patches)}\n")
        out.write(f"pins moved           {sum(len(p['moves']) for p in patches)}\n\n")
        for patch in patches:
            pin = f" pin {patch['pin'][0]}/{patch['pin'][1]}" if patch["pin"] else ""
            inputs = " ".join(net for net in (patch["a"], patch["b"]) if net)
            out.write(f"changed   {patch['endpoint']}\n")
            out.write(f"  slot    {patch['slot']} at {patch['net']}{pin}\n")
            out.write(f"  signal  {patch['form']} of {inputs}\n")
            out.write(f"  gates   {' '.join(patch['gates']) or 'none'}; spares {' '.join(patch['spares']) or 'none'}\n")
            out.write(f"  wire    {patch['wire']:.1f} um estimated; proved in round {patch['rounds']}\n")
            for name, pin, net in patch["moves"]:
                out.write(f"  connect {name}/{pin} -> {net}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the release layout")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release layout, for the places")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cell sizes")
    parser.add_argument("--rtl-patch", nargs="+", required=True, help="the RTL patches of the change")
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="um from the load to a usable spare")
    parser.add_argument("--weak-net", type=float, default=20.0, help="um that a NAND2 or NOR2 spare may drive")
    parser.add_argument("--wire-per-cell", type=float, default=20.0, help="um of new wire that weigh as one spare gate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        mapper = Mapper(arguments)
        changed = mapper.changed_endpoints()
        write_inventory(mapper, changed, arguments.inventory)
        patches = [mapper.map_endpoint(endpoint) for endpoint in changed]
        write_edits(patches, arguments.edits)
        write_report(mapper, changed, patches, arguments.report)
        print(Path(arguments.report).read_text())
    except (MapError, PatchError, NetlistError) as error:
        sys.exit(f"eco_spare_map: {error}")


if __name__ == "__main__":
    main()
