#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from the resynthesized netlist
# ============================================================================

import argparse
import hashlib
import random
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Netlist, NetlistError, model_directions  # noqa: E402

WIDTH         = 4096
MIN_ONES      = 16
SCAN_OUT      = "scan_out"
CLOCK_PORTS   = ("clk_core", "hclk", "tck")
SKIPPED_PINS  = ("SI", "SE")
CLOCK_PINS    = ("CLK", "clk", "rclk", "wclk")
MASK          = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    """Output functions, sequential cells and clock pins of every cell."""
    functions = {}
    sequential = set()
    clock_pins = defaultdict(set)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text().splitlines():
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                cell_depth = depth
                functions.setdefault(cell, {})
            match = pin_pattern.match(line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            stripped = line.strip()
            if cell and re.match(r"^(ff|latch|statetable)\s*\(", stripped):
                sequential.add(cell)
            if cell and stripped.startswith("clock_gating_integrated_cell"):
                sequential.add(cell)
            if cell and pin and re.match(r"^clock\s*:\s*true", stripped):
                clock_pins[cell].add(pin)
            match = re.match(r'^function\s*:\s*"([^"]*)"', stripped)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions, sequential, clock_pins


def parse_function(text):
    """A Liberty function as a tree of ("or"|"and"|"xor", items), ("not", item), pins and constants."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        if position > len(tokens):
            raise PatchError(f"function {text!r}: ends early")
        return tokens[position - 1]

    def series(operators, inner, kind):
        items = [inner()]
        while peek() in operators:
            take()
            items.append(inner())
        return items[0] if len(items) == 1 else (kind, items)

    def either():
        return series(("+", "|"), both, "or")

    def both():
        return series(("*", "&"), exclusive, "and")

    def exclusive():
        return series(("^",), unary, "xor")

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise PatchError(f"function {text!r}: unbalanced")
            return inner
        if token in ("0", "1"):
            return ("const", token)
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return ("pin", token)
        raise PatchError(f"function {text!r}: token {token!r} is not read")

    tree = either()
    if position != len(tokens):
        raise PatchError(f"function {text!r}: text after the expression")
    return tree


def emit(tree, pin, one, zero, negate, operators):
    kind = tree[0]
    if kind == "pin":
        return pin(tree[1])
    if kind == "const":
        return one if tree[1] == "1" else zero
    if kind == "not":
        return negate(emit(tree[1], pin, one, zero, negate, operators))
    joined = f" {operators[kind]} ".join(emit(item, pin, one, zero, negate, operators) for item in tree[1])
    return f"({joined})"


PYTHON_OPERATORS  = {"or": "|", "and": "&", "xor": "^"}
VERILOG_OPERATORS = {"or": "|", "and": "&", "xor": "^"}


def compile_function(text):
    """A Liberty function as Python code over the dict v and MASK."""
    expression = emit(parse_function(text), lambda name: f"v[{name!r}]", "MASK", "0",
                      lambda inner: f"(MASK ^ {inner})", PYTHON_OPERATORS)
    return compile(expression, text, "eval")


def verilog_function(text, wires):
    """A Liberty function as a Verilog expression over the given pin wires."""
    return emit(parse_function(text), lambda name: wires[name], "1'b1", "1'b0",
                lambda inner: f"(~{inner})", VERILOG_OPERATORS)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(WIDTH)


CLONE = re.compile(r"\$_\w+?__\d+$")


def base_name(instance):
    return instance.split("$")[0]


def is_clone(instance):
    """A register copied by timing repair, named after its original."""
    return CLONE.search(instance) is not None


def bit_index(netlist, name, pin, net):
    nets = netlist.instances[name][1][pin]
    for index, bit in enumerate(nets):
        if netlist.net(bit) == net:
            return index
    raise PatchError(f"{name}/{pin} does not drive {net}")


class Evaluator:
    """Random-pattern values of every net of one netlist."""

    def __init__(self, netlist, functions, sequential, label):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.label = label
        self.values = {}
        self.compiled = {}

    def is_gate(self, master):
        return master in self.functions and master not in self.sequential and self.functions[master]

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        master = self.netlist.master(name)
        if self.is_gate(master):
            return None
        return f"cell:{base_name(name)}:{pin}[{bit_index(self.netlist, name, pin, net)}]"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"const:\d+'[bB]([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise PatchError(f"{self.label}: net {current} has no driver")
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            inputs = {p: self.netlist.net(nets[0]) for p, nets in pins.items()
                      if nets and p != pin and p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise PatchError(f"{self.label}: combinational loop near {current}")
                stack.extend(missing)
                continue
            code = self.compiled.get((master, pin))
            if code is None:
                code = self.compiled[(master, pin)] = compile_function(self.functions[master][pin])
            result = eval(code, {"MASK": MASK}, {"v": {p: self.values[n] for p, n in inputs.items()}})
            self.values[current] = result & MASK
            stack.pop()
        return self.values[net]


class Structure:
    """Structural hash of every net: cell functions over their inputs, back to the leaves."""

    def __init__(self, evaluator):
        self.evaluator = evaluator
        self.netlist = evaluator.netlist
        self.hashes = {}
        self.by_hash = {}

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.hashes[current] = current
                stack.pop()
                continue
            key = self.evaluator.leaf_key(current)
            if key is not None:
                self.hashes[current] = hashlib.sha1(key.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            functions = self.evaluator.functions[master]
            inputs = sorted((p, self.netlist.net(nets[0])) for p, nets in pins.items()
                            if nets and p not in functions)
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = functions[pin] + "|" + ",".join(f"{p}={self.hashes[n]}" for p, n in inputs)
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            self.by_hash.setdefault(self.hashes[current], current)
            stack.pop()
        return self.hashes[net]


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

def endpoints(netlist, evaluator, clock_pins):
    """Compared pins: register, clock gate and macro inputs, and output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if evaluator.is_gate(master) or not pins or is_clone(name):
            continue
        directions = netlist.directions.get(master, {})
        for pin, nets in pins.items():
            if directions.get(pin) != "input" or pin in SKIPPED_PINS or pin in CLOCK_PINS:
                continue
            if pin in clock_pins.get(master, ()):
                continue
            for index, bit in enumerate(nets):
                key = f"{base_name(name)}/{pin}" + (f"[{index}]" if len(nets) > 1 else "")
                found[key] = (name, pin, index, netlist.net(bit))
    for port in netlist.outputs:
        if port.startswith(SCAN_OUT):
            continue
        found[f"port:{port}"] = ("port", port, 0, netlist.net(port))
    return found


# ----------------------------------------------------------------------------
# Scope and proof
# ----------------------------------------------------------------------------

def patched_scope(patch_paths, top_path):
    """Instance prefixes of the modules that the RTL patches change."""
    if isinstance(patch_paths, (str, Path)):
        patch_paths = [patch_paths]
    modules = set()
    for patch_path in patch_paths:
        changed = set(re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", Path(patch_path).read_text(), re.MULTILINE))
        if not changed:
            raise PatchError(f"{patch_path} changes no RTL file")
        modules |= changed
    top = Path(top_path).read_text()
    top_module = re.search(r"^\s*module\s+(\w+)", top, re.MULTILINE).group(1)
    prefixes = set()
    for module in sorted(modules - {top_module}):
        instances = re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", top, re.MULTILINE)
        if not instances:
            raise PatchError(f"module {module} is not instantiated in {top_path}")
        prefixes.update(f"{instance}." for instance in instances)
    return sorted(prefixes), sorted(modules)


def cone_module(module, evaluator, points, leaf_names, prefix):
    """The combinational cones of the points as a Verilog module of assigns."""
    netlist = evaluator.netlist
    names = {}
    lines = []
    stack = [net for _, net in points]
    order = []
    while stack:
        net = stack.pop()
        if net in names:
            continue
        constant = re.fullmatch(r"const:\d+'[bB]([01])", net)
        if constant:
            names[net] = f"1'b{constant.group(1)}"
            continue
        key = evaluator.leaf_key(net)
        if key is not None:
            names[net] = leaf_names.setdefault(key, f"leaf_{len(leaf_names)}")
            continue
        names[net] = f"{prefix}_{len(names)}"
        order.append(net)
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        for input_pin, nets in pins.items():
            if nets and input_pin not in evaluator.functions[master]:
                stack.append(netlist.net(nets[0]))
    for net in order:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        wires = {p: names[netlist.net(nets[0])] for p, nets in pins.items()
                 if nets and p not in evaluator.functions[master]}
        lines.append(f"  assign {names[net]} = {verilog_function(evaluator.functions[master][pin], wires)};")
    outputs = [f"  assign point_{index} = {names[net]};" for index, (_, net) in enumerate(points)]
    return module, order, names, lines, outputs


def write_cones(path, module, body, leaf_names, count):
    _, order, names, lines, outputs = body
    with open(path, "w") as out:
        ports = [f"input {leaf}" for leaf in sorted(leaf_names.values())]
        ports += [f"output point_{index}" for index in range(count)]
        out.write(f"module {module} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for net in order:
            out.write(f"  wire {names[net]};\n")
        out.write("\n".join(lines + outputs) + "\nendmodule\n")


def unproven_points(new_eval, old_eval, points, work):
    """Points whose cones differ, proved one by one with the SAT solver of Yosys."""
    if not points:
        return set()
    work.mkdir(parents=True, exist_ok=True)
    leaf_names = {}
    new_body = cone_module("gold", new_eval, [(key, net) for key, net, _ in points], leaf_names, "new")
    old_body = cone_module("gate", old_eval, [(key, net) for key, _, net in points], leaf_names, "old")
    write_cones(work / "new_cones.v", "gold", new_body, leaf_names, len(points))
    write_cones(work / "old_cones.v", "gate", old_body, leaf_names, len(points))
    (work / "points.txt").write_text("".join(f"point_{index}  {key}\n" for index, (key, _, _) in enumerate(points)))
    script = ("read_verilog new_cones.v old_cones.v; equiv_make gold gate proof; hierarchy -top proof; "
              "equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-p", script], cwd=work, capture_output=True, text=True)
    (work / "proof.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise PatchError(f"the proof of {len(points)} points failed to run, see {work / 'proof.log'}")
    status = re.search(r"Found (\d+) \$equiv cells in proof:\s*Of those cells (\d+) are proven and (\d+) are unproven",
                       result.stdout)
    if status is None:
        raise PatchError(f"no equivalence status in {work / 'proof.log'}")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?: \\point_(\d+)_gold", result.stdout))
    if int(status.group(3)) != len(unproven) or int(status.group(1)) < len(points):
        raise PatchError(f"equivalence status of {status.group(1)} cells is not read, see {work / 'proof.log'}")
    return {points[index][0] for index in unproven}


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, new, old, new_eval, old_eval, scan_map, forbidden):
        self.forbidden = forbidden
        self.pairs = []
        self.new = new
        self.old = old
        self.new_eval = new_eval
        self.old_eval = old_eval
        self.scan_map = scan_map
        self.mapped = {}
        self.cells = []
        self.registers = []
        self.reused = 0
        self.count = 0
        self.old_by_base = {base_name(name): name for name in old.instances if not is_clone(name)}
        self.old_by_value = None

    def reusable(self, net):
        """A net of the layout that carries the same function, by random patterns."""
        if self.old_by_value is None:
            self.old_by_value = {}
            for old_net in list(self.old.driver):
                if self.old.driver[old_net][0] == "port":
                    continue
                value = self.old_eval.value(old_net)
                ones = bin(value).count("1")
                if MIN_ONES <= ones <= WIDTH - MIN_ONES:
                    self.old_by_value.setdefault(value, old_net)
        if net in self.forbidden:
            return None
        return self.old_by_value.get(self.new_eval.value(net))

    def old_net_of_leaf(self, net):
        name, pin = self.new.driver[net]
        if name == "port":
            return self.port_net(pin)
        old_name = self.old_by_base.get(base_name(name))
        if old_name is None:
            return self.new_register(name)[pin]
        index = bit_index(self.new, name, pin, net)
        nets = self.old.instances[old_name][1].get(pin)
        if not nets or len(nets) <= index:
            raise PatchError(f"{old_name} has no net on {pin}[{index}]")
        return self.old.net(nets[index])

    def port_net(self, port):
        """The net behind an input port's buffer, where the layout has one, so that the port keeps it."""
        net = self.old.net(port)
        loads = self.old.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            name, pin = loads[0]
            master, pins = self.old.instances[name]
            if master.startswith("BUF"):
                outputs = [bits for output, bits in pins.items()
                           if bits and self.old.directions[master].get(output) == "output"]
                if len(outputs) == 1:
                    return self.old.net(outputs[0][0])
        return net

    def new_register(self, name):
        for register in self.registers:
            if register["name"] == name:
                return register["outputs"]
        master, pins = self.new.instances[name]
        match = re.fullmatch(r"(\w+?)_(ASAP7_75t_\w+)", master)
        if not match or match.group(1) not in self.scan_map:
            raise PatchError(f"new register {name} of {master} has no scan cell")
        register = {"name": name, "master": f"{self.scan_map[match.group(1)]}_{match.group(2)}",
                    "clock": self.clock_root(self.new.net(pins["CLK"][0])), "inputs": {}, "outputs": {}}
        self.registers.append(register)
        for pin, nets in pins.items():
            if nets and self.new.directions[master].get(pin) == "output":
                self.count += 1
                register["outputs"][pin] = f"eco_net_{self.count}"
        for pin, nets in pins.items():
            if nets and pin != "CLK" and self.new.directions[master].get(pin) == "input":
                register["inputs"][pin] = self.map_net(self.new.net(nets[0]))
        return register["outputs"]

    def clock_root(self, net):
        while True:
            driver = self.new.driver.get(net)
            if driver is None:
                raise PatchError(f"clock net {net} has no driver")
            name, pin = driver
            if name == "port":
                if pin not in CLOCK_PORTS:
                    raise PatchError(f"clock from port {pin}")
                return pin
            master, pins = self.new.instances[name]
            if master.startswith("ICG"):
                raise PatchError(f"a new register behind the clock gate {name}")
            inputs = [n for p, n in pins.items() if self.new.directions[master].get(p) == "input"]
            net = self.new.net(inputs[0][0])

    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        constant = re.fullmatch(r"const:\d+'[bB]([01])", net)
        if constant:
            self.count += 1
            tie = {"name": f"eco_tie_{self.count}", "master": "TIEHIx1_ASAP7_75t_R" if constant.group(1) == "1"
                   else "TIELOx1_ASAP7_75t_R", "inputs": {},
                   "outputs": {"H" if constant.group(1) == "1" else "L": f"eco_net_{self.count}"}}
            self.cells.append(tie)
            result = f"eco_net_{self.count}"
            self.mapped[net] = result
            return result
        if self.new_eval.leaf_key(net) is not None:
            result = self.old_net_of_leaf(net)
            self.mapped[net] = result
            return result
        result = self.reusable(net)
        if result is not None:
            self.reused += 1
            self.pairs.append((net, net, result))
            self.mapped[net] = result
            return result
        name, pin = self.new.driver[net]
        master, pins = self.new.instances[name]
        cell = {"name": None, "master": master, "inputs": {}, "outputs": {}}
        for output, nets in pins.items():
            if nets and self.new.directions[master].get(output) == "output":
                self.count += 1
                cell["outputs"][output] = f"eco_net_{self.count}"
                self.mapped[self.new.net(nets[0])] = cell["outputs"][output]
        self.count += 1
        cell["name"] = f"eco_cell_{self.count}"
        self.cells.append(cell)
        for input_pin, nets in pins.items():
            if nets and self.new.directions[master].get(input_pin) == "input":
                cell["inputs"][input_pin] = self.map_net(self.new.net(nets[0]))
        return self.mapped[net]


def tcl_word(text):
    return "{" + text + "}"


def write_edits(patch, changed, out):
    out.write("# Generated by scripts/eco_patch.py from the resynthesized netlist; do not edit.\n")
    for register in patch.registers:
        out.write(f"eco_register {tcl_word(register['name'])} {register['master']} {register['clock']} "
                  f"{{{' '.join(f'{p} {tcl_word(n)}' for p, n in register['inputs'].items())}}} "
                  f"{{{' '.join(f'{p} {tcl_word(n)}' for p, n in register['outputs'].items())}}}\n")
    for cell in patch.cells:
        out.write(f"eco_cell {cell['name']} {cell['master']} "
                  f"{{{' '.join(f'{p} {tcl_word(n)}' for p, n in cell['inputs'].items())}}} "
                  f"{{{' '.join(f'{p} {tcl_word(n)}' for p, n in cell['outputs'].items())}}}\n")
    for key, (name, pin, index, net) in changed:
        out.write(f"eco_reconnect {tcl_word(name)} {pin} {index} {tcl_word(net)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--rtl-patch", required=True, help="the RTL patch, for the modules it changes")
    parser.add_argument("--top-rtl", required=True, help="the patched top module, for their instances")
    parser.add_argument("--work", required=True, help="folder of the proof")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="plain and scan cell pairs, as a flat list")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        functions, sequential, clock_pins = read_liberty(arguments.liberty)
        directions = model_directions(arguments.models)
        words = arguments.scan_map.split()
        scan_map = dict(zip(words[0::2], words[1::2]))
        old = Netlist(arguments.old, directions)
        new = Netlist(arguments.new, directions)
        old_eval = Evaluator(old, functions, sequential, "layout")
        new_eval = Evaluator(new, functions, sequential, "resynthesized")
        scope, modules = patched_scope(arguments.rtl_patch, arguments.top_rtl)

        # Endpoints outside the changed modules must keep their function; a
        # random-pattern difference there stops the patch. Inside them, a
        # difference marks the endpoint changed, and equal patterns are proved.
        old_points = endpoints(old, old_eval, clock_pins)
        new_points = endpoints(new, new_eval, clock_pins)
        gone = sorted(set(old_points) - set(new_points))
        gone_registers = sorted({key.split("/")[0] for key in gone
                                 if not key.startswith("port:") and not key.startswith("scan_lockup_")})
        if gone_registers:
            raise PatchError(f"the layout has registers that the new netlist lacks: {gone_registers[:5]}")

        differing = []
        to_prove = []
        added = []
        outside = []
        for key in sorted(new_points):
            name, pin, index, net = new_points[key]
            if key not in old_points:
                added.append(key)
                continue
            old_net = old_points[key][3]
            inside = key.startswith("port:") or any(key.startswith(prefix) for prefix in scope)
            if new_eval.value(net) != old_eval.value(old_net):
                (differing if inside else outside).append(key)
            elif inside:
                to_prove.append((key, net, old_net))
        if outside:
            raise PatchError(f"endpoints outside the changed modules differ: {outside[:5]}")
        unproven = unproven_points(new_eval, old_eval, to_prove, Path(arguments.work) / "endpoints")

        # Copying stops at a net of the layout with the same random patterns,
        # but only where that is proved; an unproved net is copied instead.
        forbidden = set()
        for attempt in range(1, 9):
            patch = Patch(new, old, new_eval, old_eval, scan_map, forbidden)
            changed = []
            for key in sorted(set(differing) | unproven):
                old_name, old_pin, old_index, _ = old_points[key]
                changed.append((key, (old_name, old_pin, old_index, patch.map_net(new_points[key][3]))))
            for key in added:
                name = new_points[key][0]
                if name == "port":
                    raise PatchError(f"the new netlist has a port that the layout lacks: {key}")
                patch.new_register(name)
            refused = unproven_points(new_eval, old_eval, patch.pairs, Path(arguments.work) / f"reuse_{attempt}")
            if not refused:
                break
            forbidden |= refused
        else:
            raise PatchError("reused nets still unproved after 8 rounds")

        changed_bases = {key.split("/")[0] for key, _ in changed}
        clones = sorted(name for name in old.instances if is_clone(name) and base_name(name) in changed_bases)
        if clones:
            raise PatchError(f"changed registers have copies in the layout: {clones[:5]}")

        with open(arguments.edits, "w") as out:
            write_edits(patch, changed, out)
        with open(arguments.report, "w") as out:
            out.write(f"modules changed      {' '.join(modules)}\n")
            out.write(f"endpoints compared   {len(new_points)}\n")
            out.write(f"endpoints proved     {len(to_prove) - len(unproven)} of {len(to_prove)}\n")
            out.write(f"endpoints changed    {len(changed)}\n")
            out.write(f"registers added      {len(patch.registers)}\n")
            out.write(f"cells copied         {len(patch.cells)}\n")
            out.write(f"nets reused          {patch.reused}\n\n")
            for key, _ in changed:
                out.write(f"changed   {key}\n")
            for register in patch.registers:
                out.write(f"register  {register['name']}  {register['master']}  {register['clock']}\n")
            for cell in patch.cells:
                out.write(f"cell      {cell['name']}  {cell['master']}\n")
        print(Path(arguments.report).read_text().split("\n\n")[0])
    except (PatchError, NetlistError) as error:
        sys.exit(f"eco_patch: {error}")


if __name__ == "__main__":
    main()
