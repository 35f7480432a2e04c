#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced from the lane's netlist
# ============================================================================

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS        = 16
SCAN_IN       = "scan_in"
SCAN_OUT      = "scan_out"
SCAN_ENABLE   = "scan_en"
SCAN_CELL     = re.compile(r"^SDFH")
LOCKUP_CELL   = re.compile(r"^DLLx")
LOCKUP_NAME   = re.compile(r"^scan_lockup_")
CLOCK_GATE    = re.compile(r"^ICGx")
BUFFER_CELL   = re.compile(r"^(BUFx|HB\dx)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDC)")
FIRST_STAGE   = re.compile(r"stage1_q")
DOMAINS       = {"clk_core": "core", "hclk": "fabric", "tck": "test"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


class Netlist:
    """A flat structural netlist: instances, pin connections and port nets."""

    def __init__(self, path, directions):
        self.directions = directions
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.parse(Path(path).read_text())
        self.connect()

    def parse(self, text):
        stream = list(tokens(text))
        index = 0

        def take():
            nonlocal index
            index += 1
            return stream[index - 1]

        def peek():
            return stream[index][1] if index < len(stream) else None

        def expression():
            kind, value = take()
            if value == "{":
                parts = []
                while True:
                    parts.extend(expression())
                    separator = take()[1]
                    if separator == "}":
                        return parts
            if kind == "number":
                return [f"const:{value}"]
            if peek() == "[":
                take()
                bit = take()[1]
                if peek() == ":":
                    raise NetlistError(f"part select of {value} is not read")
                take()
                return [f"{value}[{bit}]"]
            return [value]

        while index < len(stream):
            kind, word = take()
            if word == "module":
                while take()[1] != ";":
                    pass
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    width = (msb, lsb)
                names = [take()[1]]
                while take()[1] == ",":
                    names.append(take()[1])
                if word in ("input", "output"):
                    for name in names:
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        (self.inputs if word == "input" else self.outputs).update(bits)
            elif word == "assign":
                left = expression()
                take()
                right = expression()
                take()
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths at {left[0]}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif kind in ("name", "escaped"):
                master = word
                name = take()[1]
                if take()[1] != "(":
                    raise NetlistError(f"instance {name} of {master} has no pin list")
                pins = {}
                while peek() != ")":
                    if take()[1] != ".":
                        raise NetlistError(f"instance {name}: positional pins are not read")
                    pin = take()[1]
                    take()
                    pins[pin] = [] if peek() == ")" else expression()
                    take()
                    if peek() == ",":
                        take()
                take()
                take()
                self.instances[name] = (master, pins)
            else:
                raise NetlistError(f"unexpected {word!r}")

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[self.net(port)] = ("port", port)
        for port in self.outputs:
            self.loads[self.net(port)].append(("port", port))
        for name, (master, pins) in self.instances.items():
            if not pins:
                continue
            if master not in self.directions:
                raise NetlistError(f"no model gives the pins of {master} ({name})")
            for pin, nets in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                for bit in nets:
                    bit = self.net(bit)
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets:
            raise NetlistError(f"{name} has no net on pin {pin}")
        return self.net(nets[0])


def model_directions(paths):
    """Pin directions of every module in the simulation models."""
    directions = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for direction, pin in declaration.findall(match.group(2)):
                pins[pin] = direction
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def source_of(netlist, net, through_gates):
    """Port behind a net through buffers, inverters and, if asked, clock gates."""
    inverted = 0
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inverted
        name, pin = driver
        if name == "port":
            return pin, inverted
        master = netlist.master(name)
        if BUFFER_CELL.match(master):
            net = netlist.pin_net(name, "A")
        elif INVERTER_CELL.match(master):
            net = netlist.pin_net(name, "A")
            inverted ^= 1
        elif through_gates and CLOCK_GATE.match(master):
            net = netlist.pin_net(name, "CLK")
        else:
            return f"{name}/{pin}", inverted
    raise NetlistError(f"no source found behind {net}")


def next_stops(netlist, net):
    """Scan inputs, lockup latches and scan outputs reached from a net through
    buffers and inverters, each with the inversion of its path."""
    stops = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inverted = pending.pop()
        for name, pin in netlist.loads.get(current, []):
            if name == "port":
                if pin.startswith(SCAN_OUT + "["):
                    stops.append(("out", pin, inverted))
                continue
            master = netlist.master(name)
            if SCAN_CELL.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif LOCKUP_CELL.match(master) and LOCKUP_NAME.match(name) and pin == "D":
                stops.append(("lockup", name, inverted))
            elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
                output = netlist.pin_net(name, "Y")
                if output not in seen:
                    seen.add(output)
                    pending.append((output, inverted ^ bool(INVERTER_CELL.match(master))))
    return stops


def clock_of(netlist, name):
    port, inverted = source_of(netlist, netlist.pin_net(name, "CLK"), through_gates=True)
    return DOMAINS.get(port, f"unknown ({port})"), "fall" if inverted else "rise"


def trace_chain(netlist, index):
    net = netlist.net(f"{SCAN_IN}[{index}]")
    inverted = 0
    members = []
    visited = set()
    while True:
        stops = next_stops(netlist, net)
        if len(stops) != 1:
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            last = members[-1]["name"] if members else f"{SCAN_IN}[{index}]"
            raise NetlistError(f"chain {index}: after {last} the scan path reaches {found}")
        kind, name, path_inversion = stops[0]
        inverted ^= path_inversion
        if kind == "out":
            return members, name, inverted
        if name in visited:
            raise NetlistError(f"chain {index}: {name} is reached twice")
        visited.add(name)
        domain, edge = clock_of(netlist, name)
        members.append({"kind": kind, "name": name, "master": netlist.master(name),
                        "domain": domain, "edge": edge, "load_inversion": inverted})
        if kind == "flop":
            net = netlist.pin_net(name, "QN")
            inverted ^= 1
        else:
            net = netlist.pin_net(name, "Q")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_rules(netlist, chains):
    problems = []
    scan_cells = {name for name, (master, _) in netlist.instances.items() if SCAN_CELL.match(master)}
    on_chains = [member["name"] for chain in chains for member in chain["members"]
                 if member["kind"] == "flop"]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan cell stands on two chains")
    left_off = scan_cells - set(on_chains)
    if left_off:
        problems.append(f"{len(left_off)} scan cells on no chain, for example {sorted(left_off)[0]}")

    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    for chain in chains:
        index = chain["index"]
        if chain["scan_out"] != f"{SCAN_OUT}[{index}]":
            problems.append(f"chain {index} ends at {chain['scan_out']}")
        flops = [member for member in chain["members"] if member["kind"] == "flop"]
        if flops and FIRST_STAGE.search(flops[-1]["name"]):
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]['name']}")
        previous = None
        for position, member in enumerate(chain["members"]):
            if member["domain"] not in ("core", "fabric") or member["edge"] != "rise":
                problems.append(f"chain {index}: {member['name']} is clocked by "
                                f"{member['domain']}, {member['edge']}")
            if member["kind"] == "lockup":
                following = chain["members"][position + 1] if position + 1 < len(chain["members"]) else None
                if previous is None or following is None or following["kind"] != "flop" \
                        or previous["domain"] == following["domain"]:
                    problems.append(f"chain {index}: lockup {member['name']} is not between two domains")
                elif member["domain"] != previous["domain"]:
                    problems.append(f"chain {index}: lockup {member['name']} is clocked by "
                                    f"{member['domain']}, not by the launching {previous['domain']}")
            elif previous is not None and previous["kind"] == "flop" \
                    and previous["domain"] != member["domain"]:
                problems.append(f"chain {index}: no lockup between {previous['name']} "
                                f"({previous['domain']}) and {member['name']} ({member['domain']})")
            previous = member

    for name, (master, _) in netlist.instances.items():
        if not (SCAN_CELL.match(master) or CLOCK_GATE.match(master)):
            continue
        port, inverted = source_of(netlist, netlist.pin_net(name, "SE"), through_gates=False)
        if port != SCAN_ENABLE or inverted:
            problems.append(f"{name}: SE comes from {port}, {'inverted' if inverted else 'direct'}")
    return problems


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

HEADER = """\
# Scan chains of lfnst_lane
#
# Netlist  {netlist}
# SHA-256  {digest}
# Chains   {chains}, {flops} scan cells, {lockups} lockup latches
#
# Shift with test_mode = 1 and scan_en = 1. clk_core and hclk carry one
# tester clock, and every scan cell captures on its rising edge. The TAP is
# not on the chains. A bit driven at scan_in before shift clock j is shown at
# scan_out after clock j + length - 1, so it is read before clock j + length.
# Lockup latches are transparent while their clock is low and add no shift
# clock.
#
# Each chain block gives its ports, its length in shift clocks and its
# inversion (1 when scan_out shows the complement of the bit driven at
# scan_in). One line follows for each element in shift order, the element
# nearest scan_in first:
#
#   position   shift stage, 1 at scan_in, "-" for a lockup latch
#   kind       flop or lockup
#   domain     core (clk_core) or fabric (hclk), for a latch its clock
#   load       1 when the element holds the complement of the bit driven at
#              scan_in; the bit that it holds is unloaded with inversion
#              (load xor chain inversion) for a flop, its output being QN
#   cell       library cell
#   instance   instance name in the netlist
"""


def describe(chains, netlist_path, digest, out):
    flops = sum(chain["length"] for chain in chains)
    lockups = sum(len(chain["members"]) - chain["length"] for chain in chains)
    out.write(HEADER.format(netlist=netlist_path, digest=digest, chains=len(chains),
                            flops=flops, lockups=lockups))
    for chain in chains:
        out.write(f"\nchain {chain['index']}\n")
        out.write(f"  scan_in    {SCAN_IN}[{chain['index']}]\n")
        out.write(f"  scan_out   {chain['scan_out']}\n")
        out.write(f"  length     {chain['length']}\n")
        out.write(f"  inversion  {chain['inversion']}\n")
        out.write(f"  lockups    {len(chain['members']) - chain['length']}\n")
        position = 0
        for member in chain["members"]:
            if member["kind"] == "flop":
                position += 1
                label = str(position)
            else:
                label = "-"
            out.write(f"  {label:>5}  {member['kind']:<6}  {member['domain']:<6}  "
                      f"{member['load_inversion']}  {member['master']:<22}  {member['name']}\n")
        out.write("end\n")


def write_probe(chains, bench, out):
    cells = [(chain["index"], position, member) for chain in chains
             for position, member in enumerate(
                 [member for member in chain["members"] if member["kind"] == "flop"], start=1)]
    out.write("// " + "=" * 76 + "\n")
    out.write("// scan_cell_probe.sv : scan cells of one netlist, written by scan_chains.py\n")
    out.write("// " + "=" * 76 + "\n\n")
    out.write("module scan_cell_probe;\n\n")
    out.write(f"  localparam int CELLS = {len(cells)};\n\n")
    out.write("  logic qn [CELLS];\n")
    for field, values in (("chain", [cell[0] for cell in cells]),
                          ("position", [cell[1] for cell in cells]),
                          ("load_inversion", [cell[2]["load_inversion"] for cell in cells])):
        out.write(f"  int   {field} [CELLS] = '{{\n")
        for start in range(0, len(values), 24):
            row = ", ".join(str(value) for value in values[start:start + 24])
            tail = "" if start + 24 >= len(values) else ","
            out.write(f"    {row}{tail}\n")
        out.write("  };\n")
    out.write("\n")
    for index, (_, _, member) in enumerate(cells):
        out.write(f"  assign qn[{index}] = {bench}.dut.\\{member['name']} .QN;\n")
    out.write("\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--description", required=True, help="chain description to write")
    parser.add_argument("--plusargs", help="shift bench arguments to write")
    parser.add_argument("--probe", help="scan cell probe of the shift bench to write")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, model_directions(arguments.models))
        chains = []
        for index in range(CHAINS):
            members, scan_out, inversion = trace_chain(netlist, index)
            chains.append({"index": index, "members": members, "scan_out": scan_out,
                           "inversion": inversion,
                           "length": sum(member["kind"] == "flop" for member in members)})
    except NetlistError as error:
        print(f"chains: FAIL: {error}")
        return 1

    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    with open(arguments.description, "w") as out:
        describe(chains, arguments.netlist, digest, out)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for chain in chains:
                out.write(f"+length{chain['index']}={chain['length']} "
                          f"+inversion{chain['index']}={chain['inversion']}\n")

    if arguments.probe:
        with open(arguments.probe, "w") as out:
            write_probe(chains, "scan_shift_tb", out)

    for chain in chains:
        lockups = len(chain["members"]) - chain["length"]
        print(f"chains: chain {chain['index']:2d}  length {chain['length']:4d}  "
              f"inversion {chain['inversion']}  lockups {lockups}")
    problems = check_rules(netlist, chains)
    for problem in problems:
        print(f"chains: FAIL: {problem}")
    if problems:
        return 1
    print(f"chains: {sum(chain['length'] for chain in chains)} scan cells on {len(chains)} chains, "
          f"rules met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
