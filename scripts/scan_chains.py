#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain description of the lane and its shift bench
# ============================================================================

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

DESIGN        = "lfnst_lane"
CHAINS        = 16
SCAN_IN       = "scan_in"
SCAN_OUT      = "scan_out"
SCAN_ENABLE   = "scan_en"
SCAN_CELL     = re.compile(r"^SDF[HL]")
FLOP_CELL     = re.compile(r"^DFF")
LATCH_CELL    = re.compile(r"^(DLL|DHL)")
LOCKUP_CELL   = re.compile(r"^DLLx")
LOCKUP_NAME   = re.compile(r"^scan_lockup_")
CLOCK_GATE    = re.compile(r"^ICGx")
MACRO_CELL    = re.compile(r"^fake")
TIE_CELL      = re.compile(r"^TIE(HI|LO)")
BUFFER_CELL   = re.compile(r"^(BUFx|HB\dx)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDC)")
FIRST_STAGE   = re.compile(r"stage1_q")
CLOCK_PINS    = ("CLK", "clk", "rclk", "wclk")
WRITE_PINS    = ("we_in", "wen_in")
ASYNC_INPUTS  = ("rst_core_n",)
DOMAINS       = {"clk_core": "core", "hclk": "fabric", "tck": "test"}
CLOCKS        = {domain: port for port, domain in DOMAINS.items()}

SHIFT_MHZ     = 100
CORE_MHZ      = 1100
FABRIC_MHZ    = 400
TEST_MHZ      = 50
PORT_BUDGET   = 4

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class DescriptionError(Exception):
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

    def pin_nets(self, name, direction):
        master, pins = self.instances[name]
        return [self.net(bit) for pin, nets in pins.items()
                if self.directions[master].get(pin) == direction for bit in nets]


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


def combinational(master):
    return not any(pattern.match(master) for pattern in
                   (SCAN_CELL, FLOP_CELL, LATCH_CELL, CLOCK_GATE, MACRO_CELL, TIE_CELL))


def register(master):
    return bool(SCAN_CELL.match(master) or FLOP_CELL.match(master))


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
    master, pins = netlist.instances[name]
    pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
    if pin is None:
        raise NetlistError(f"{name} ({master}) has no clock pin")
    port, inverted = source_of(netlist, netlist.pin_net(name, pin), through_gates=True)
    if FLOP_CELL.match(master) and master.startswith("DFFL"):
        inverted ^= 1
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


def trace_chains(netlist):
    chains = []
    for index in range(CHAINS):
        members, scan_out, inversion = trace_chain(netlist, index)
        chains.append({"index": index, "members": members, "scan_out": scan_out,
                       "inversion": inversion,
                       "length": sum(member["kind"] == "flop" for member in members)})
    return chains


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
# Unknown values in capture
# ----------------------------------------------------------------------------

def fan_out(netlist, nets):
    """Sequential pins and ports reached from nets through combinational cells."""
    ends = set()
    pending = list(nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                ends.add(("port", pin))
                continue
            if not combinational(netlist.master(name)):
                ends.add((name, pin))
                continue
            for output in netlist.pin_nets(name, "output"):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return ends


def fan_in(netlist, net):
    """Registers, latches, macros and ports behind a net through combinational cells."""
    sources = set()
    pending = [net]
    seen = {net}
    while pending:
        current = pending.pop()
        driver = netlist.driver.get(current)
        if driver is None:
            sources.add(("undriven", current))
            continue
        name, pin = driver
        if name == "port" or not combinational(netlist.master(name)):
            sources.add((name, pin))
            continue
        for source in netlist.pin_nets(name, "input"):
            if source not in seen:
                seen.add(source)
                pending.append(source)
    return sources


def capture_hazards(netlist, domains):
    """Scan cells whose capture can be unknown, by cause, and the registers that
    enable macro writes."""
    scan_cells = sorted(name for name, (master, _) in netlist.instances.items()
                        if SCAN_CELL.match(master))
    macros = sorted(name for name, (master, _) in netlist.instances.items()
                    if MACRO_CELL.match(master))
    hazards = {"macro": defaultdict(set), "test_clock": defaultdict(set),
               "first_stage": defaultdict(set), "crossing": defaultdict(set),
               "undriven": defaultdict(set), "gated_clock": defaultdict(set)}
    outputs = defaultdict(set)

    def captures(ends):
        return [name for name, pin in ends if name != "port" and pin == "D"
                and SCAN_CELL.match(netlist.master(name))]

    for macro in macros:
        ends = fan_out(netlist, netlist.pin_nets(macro, "output"))
        for name in captures(ends):
            hazards["macro"][name].add(macro)
        for name, pin in ends:
            if name == "port":
                outputs[pin].add(macro)
            elif CLOCK_GATE.match(netlist.master(name)) and pin == "ENA":
                hazards["gated_clock"][name].add(macro)

    test_registers = [name for name, (master, _) in netlist.instances.items()
                      if register(master) and domains[name] == "test"]
    ends = fan_out(netlist, [net for name in test_registers for net in netlist.pin_nets(name, "output")])
    for name in captures(ends):
        hazards["test_clock"][name].add("tck")
    for name, pin in ends:
        if name == "port":
            outputs[pin].add("tck")
        elif CLOCK_GATE.match(netlist.master(name)) and pin == "ENA":
            hazards["gated_clock"][name].add("tck")

    for domain in ("core", "fabric"):
        launching = [name for name, (master, _) in netlist.instances.items()
                     if register(master) and domains[name] == domain]
        ends = fan_out(netlist, [net for name in launching for net in netlist.pin_nets(name, "output")])
        for name in captures(ends):
            if domains[name] != domain:
                key = "first_stage" if FIRST_STAGE.search(name) else "crossing"
                hazards[key][name].add(CLOCKS[domain])

    for name in scan_cells:
        for source, pin in fan_in(netlist, netlist.pin_net(name, "D")):
            if source == "undriven":
                hazards["undriven"][name].add(pin)
            elif source == "port" and pin in ASYNC_INPUTS and FIRST_STAGE.search(name):
                hazards["first_stage"][name].add(pin)

    writers = defaultdict(set)
    for macro in macros:
        pins = netlist.instances[macro][1]
        for pin in WRITE_PINS:
            if pin not in pins:
                continue
            for source, _ in fan_in(netlist, netlist.pin_net(macro, pin)):
                if source not in ("port", "undriven") and register(netlist.master(source)):
                    writers[macro].add(source)
    return hazards, outputs, writers


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

def paragraph(text):
    lines = textwrap.wrap(" ".join(text.split()), 74)
    return "".join(f"# {line}\n" for line in lines) + "#\n"


def table(rows, widths):
    text = ""
    for row in rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        text += "#   " + "  ".join(cells).rstrip() + "\n"
    return text + "#\n"


def ruled(title):
    return f"\n# {'-' * 74}\n# {title}\n# {'-' * 74}\n#\n"


def describe(chains, hazards, outputs, writers, netlist_path, digest, out):
    flops = sum(chain["length"] for chain in chains)
    lockups = sum(len(chain["members"]) - chain["length"] for chain in chains)
    lengths = sorted({chain["length"] for chain in chains})
    masked = {name for key in ("macro", "test_clock", "first_stage", "undriven", "gated_clock")
              for name in hazards[key]}

    out.write(f"# {'=' * 74}\n# {DESIGN}.chains : scan chains and test protocol of the lane\n"
              f"# {'=' * 74}\n#\n")
    out.write(paragraph(
        f"The lane has {CHAINS} scan chains of {' or '.join(map(str, lengths))} cells, "
        f"{flops} scan cells in all, with {lockups} lockup latches. Every register of the core "
        f"(clk_core) and fabric (hclk) domains is on a chain. The TAP registers, clocked by tck, "
        f"are not. This file is written from the netlist named below by make chains, and the "
        f"shift check (make check-scan) is generated from this file. Lines that begin with # are "
        f"notes, and every other line is data."))
    out.write(f"\ndesign      {DESIGN}\nnetlist     {netlist_path}\nsha256      {digest}\n"
              f"chains      {CHAINS}\nscan_cells  {flops}\nlockups     {lockups}\n")

    out.write(ruled("1. Shift"))
    out.write(paragraph(
        f"Shift runs with scan_en and test_mode at 1. The tester drives clk_core and hclk as one "
        f"shift clock of up to {SHIFT_MHZ} MHz, and every scan cell loads on its rising edge. "
        f"scan_in may change up to {PORT_BUDGET} ns after a rising edge, and scan_out is valid "
        f"from {PORT_BUDGET} ns before the next one. A bit driven at scan_in for shift clock j "
        f"shows at scan_out after clock j + length - 1, inverted where the chain inverts, and it "
        f"is read before clock j + length. Lockup latches are transparent while their clock is "
        f"low and add no shift clock."))
    out.write(paragraph(
        "The TAP must be in Test-Logic-Reset before shift and stay there. trst_n is sampled on "
        "the rising edge of tck, so trst_n at 0 resets nothing while tck is stopped, and a "
        "stopped tck alone leaves the controller and the BIST request as they were. Hold "
        "trst_n at 0 for at least one full tck cycle, rising edge then falling edge, which "
        "selects IDCODE and clears the BIST request. Then keep trst_n at 0 through shift and "
        "capture, so tdo and tdo_en stay at 0. tck may stop after that or run at up to "
        f"{TEST_MHZ} MHz."))
    out.write(paragraph(
        "rst_core_n and hresetn are ordinary inputs of the capture cycles. rst_core_n reaches "
        "the core only through the reset synchronizer, whose two stages are on the chains."))

    out.write(ruled("2. Launch-on-capture"))
    out.write(paragraph(
        f"Capture runs with scan_en held at 0 and test_mode at 1. scan_en changes only while "
        f"the clocks are stopped, at least one shift period before the first capture pulse and "
        f"after the last, because it is timed as a static signal. Each pattern gives two pulses "
        f"to one domain, at {CORE_MHZ:,} MHz on clk_core ({1000 / CORE_MHZ:.3f} ns apart) or "
        f"at {FABRIC_MHZ} MHz on hclk ({1000 / FABRIC_MHZ:.1f} ns apart), while the other "
        f"domain's clock stays low. The clock gates then follow their functional enables, and "
        f"the TAP stays in reset."))

    out.write(ruled("3. Memories"))
    out.write(paragraph(
        "While scan_en is 1 the macro wrappers hold every chip enable and write enable at 0, "
        "so shift neither reads nor writes a macro, and each macro output keeps the word it "
        "read last. Before the patterns, the test program gives the macros known contents as "
        "follows, with test_mode at 1, scan_en at 0 and every clock at its own rate."))
    out.write(paragraph(
        "1. Run memory BIST through the TAP as section 4 of the TAP description "
        "(lfnst_lane.tap) gives. It leaves every word of all ten macros at 0, and every macro "
        "output at 0."))
    out.write(paragraph(
        "2. Load known kernel words over AHB. Write CTRL (0x0004) = 1 and poll STATUS (0x0008) "
        "until GRANT (bit 0) is 1. For each word, write bits 31:0 at 0x8000 + 0x800 m + 8 w "
        "and then bits 63:32 at the next address (+4), for kernel macro m (0 to 3) and word w "
        "(0 to 255). The high half writes the word. Write KCMD (0x000C) = 1, then CTRL = 0. A "
        "write returns the old word on the macro output, so the outputs stay at 0."))
    out.write(paragraph(
        "3. Reset the TAP as in section 1 and start the first shift. The luma map, "
        "coefficient and level macros keep the zeros of BIST, since only the kernel macros "
        "can be written over AHB."))
    out.write(paragraph(
        "In capture the wrappers run as in function, so a pattern that loads a wrapper's "
        "enable registers reads or writes its macro. Pattern generation must model the macros "
        "with these contents, or treat their outputs as unknown (section 4). The registers "
        "below enable the writes. Holding them at 0 keeps the contents as loaded."))
    for macro in sorted(writers):
        for name in sorted(writers[macro]):
            out.write(f"write_enable  {macro}  {name}\n")
    out.write("#\n")

    out.write(ruled("4. Unknown values in capture"))
    out.write(paragraph(
        "The scan cells that can capture an unknown value were found by tracing each source "
        "through combinational cells to the D pins of the scan cells of this netlist. Their "
        "causes and counts are listed below."))
    causes = [
        ("macro", "reads a macro output"),
        ("test_clock", "samples a TAP register"),
        ("first_stage", "first stage of a synchronizer"),
        ("undriven", "depends on a net without a driver"),
        ("gated_clock", "clock gate enabled from a macro or the TAP"),
    ]
    rows = [("cause", "cells", "meaning")]
    rows += [(key, len(hazards[key]), meaning) for key, meaning in causes]
    rows.append(("crossing", len(hazards["crossing"]), "word held still by a handshake"))
    out.write(table(rows, (12, 5, 0)))
    out.write(paragraph(
        f"Each of the {len(masked)} cells of the first five causes has a mask line with its "
        f"cause and source, and pattern generation must mask it unless it models the source. "
        f"A macro output is known where the macro is modelled with the contents of section 3. "
        f"A TAP register is known after the TAP reset of section 1, which leaves the BIST "
        f"request at 0. The first stage of a synchronizer is launched by another clock or by "
        f"an asynchronous port, with no timed relation to the capture clock, so it stays "
        f"masked. An unknown captured at the first pulse can reach further registers at the "
        f"second, which pattern generation follows from the sources."))
    out.write(paragraph(
        "The crossing cells capture words from the other clock domain that the bridge "
        "handshake holds still. They are known because a pattern pulses one domain only, and "
        "they must be masked in any pattern that pulses both. Each has a hold line."))
    if outputs:
        out.write(paragraph(
            "Output ports reached from these sources without a register between have output "
            "lines. They are known only where a held input blocks the path, as trst_n at 0 "
            "does for tdo and tdo_en."))
    for key, _ in causes:
        for name in sorted(hazards[key]):
            out.write(f"mask  {key:<12}  {name}  {','.join(sorted(hazards[key][name]))}\n")
    for name in sorted(hazards["crossing"]):
        out.write(f"hold  crossing      {name}  {','.join(sorted(hazards['crossing'][name]))}\n")
    for port in sorted(outputs):
        out.write(f"output  {port}  {','.join(sorted(outputs[port]))}\n")
    out.write("#\n")

    out.write(ruled("5. Chains"))
    out.write(paragraph(
        "Each chain block gives its ports, its length in shift clocks and its inversion, 1 "
        "when scan_out shows the complement of the bit driven at scan_in. Segment lines give "
        "the clock and edge of each run of cells between lockup latches, by first and last "
        "position. Lockup lines give each latch by the position of the cell before it. One "
        "line follows for each element in shift order, the element nearest scan_in first:"))
    out.write(table([
        ("position", "shift stage, 1 at scan_in, - for a lockup latch"),
        ("kind", "flop or lockup"),
        ("domain", "core (clk_core) or fabric (hclk); for a latch, its clock"),
        ("load", "1 when the element holds the complement of the bit driven at scan_in"),
        ("cell", "library cell"),
        ("instance", "instance name in the netlist"),
    ], (10, 0)))
    out.write(paragraph(
        "A flop shows the bit it holds on QN, so a bit is unloaded through it with the "
        "inversion (load xor chain inversion)."))

    for chain in chains:
        index = chain["index"]
        out.write(f"\nchain {index}\n")
        out.write(f"  scan_in    {SCAN_IN}[{index}]\n")
        out.write(f"  scan_out   {chain['scan_out']}\n")
        out.write(f"  length     {chain['length']}\n")
        out.write(f"  inversion  {chain['inversion']}\n")
        out.write(f"  lockups    {len(chain['members']) - chain['length']}\n")
        position = 0
        segment_start = 1
        segment_domain = None
        latches = []
        segments = []
        for member in chain["members"]:
            if member["kind"] == "flop":
                position += 1
                if segment_domain is None:
                    segment_domain = (member["domain"], member["edge"])
                elif (member["domain"], member["edge"]) != segment_domain:
                    segments.append((segment_start, position - 1, *segment_domain))
                    segment_start = position
                    segment_domain = (member["domain"], member["edge"])
            else:
                latches.append((position, member))
        segments.append((segment_start, position, *segment_domain))
        for first, last, domain, edge in segments:
            out.write(f"  segment    {first:>4} {last:>4}  {CLOCKS.get(domain, domain):<8}  {edge}\n")
        for after, member in latches:
            out.write(f"  lockup     {after:>4}  {CLOCKS.get(member['domain'], member['domain']):<8}  "
                      f"{member['name']}\n")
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


# ----------------------------------------------------------------------------
# Description reader
# ----------------------------------------------------------------------------

HEADER_KEYS = ("design", "netlist", "sha256", "chains", "scan_cells", "lockups")


def read_description(path):
    header = {}
    chains = {}
    chain = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()

        def fail(message):
            raise DescriptionError(f"{path}:{number}: {message}: {line!r}")

        if chain is None:
            if words[0] in HEADER_KEYS and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] in ("mask", "hold") and len(words) == 4:
                pass
            elif words[0] == "write_enable" and len(words) == 3:
                pass
            elif words[0] == "output" and len(words) == 3:
                pass
            elif words[0] == "chain" and len(words) == 2 and words[1].isdigit():
                index = int(words[1])
                if index in chains:
                    fail("chain given twice")
                chain = {"index": index, "segments": [], "latches": [], "members": []}
                chains[index] = chain
            else:
                fail("line not read")
            continue

        if words[0] in ("scan_in", "scan_out") and len(words) == 2:
            chain[words[0]] = words[1]
        elif words[0] in ("length", "inversion", "lockups") and len(words) == 2 and words[1].isdigit():
            chain[words[0]] = int(words[1])
        elif words[0] == "segment" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
            chain["segments"].append((int(words[1]), int(words[2]), words[3], words[4]))
        elif words[0] == "lockup" and len(words) == 4 and words[1].isdigit():
            chain["latches"].append((int(words[1]), words[2], words[3]))
        elif words[0] == "end" and len(words) == 1:
            chain = None
        elif len(words) == 6 and words[1] in ("flop", "lockup") and words[3] in ("0", "1"):
            label, kind, domain, load, master, name = words
            if (kind == "flop") != label.isdigit() or (kind == "lockup" and label != "-"):
                fail("position and kind disagree")
            chain["members"].append({"position": int(label) if label.isdigit() else None,
                                     "kind": kind, "domain": domain, "load_inversion": int(load),
                                     "master": master, "name": name})
        else:
            fail("line not read")
    if chain is not None:
        raise DescriptionError(f"{path}: chain {chain['index']} has no end")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise DescriptionError(f"{path}: no {', '.join(missing)} line")
    return header, [chains[index] for index in sorted(chains)]


def check_description(header, chains):
    problems = []
    if int(header["chains"]) != CHAINS or [chain["index"] for chain in chains] != list(range(CHAINS)):
        problems.append(f"{len(chains)} chains given, {CHAINS} expected, numbered from 0")
    total_flops = 0
    total_lockups = 0
    for chain in chains:
        index = chain["index"]
        missing = [key for key in ("scan_in", "scan_out", "length", "inversion", "lockups")
                   if key not in chain]
        if missing:
            problems.append(f"chain {index}: no {', '.join(missing)} line")
            continue
        if chain["scan_in"] != f"{SCAN_IN}[{index}]" or chain["scan_out"] != f"{SCAN_OUT}[{index}]":
            problems.append(f"chain {index}: ports {chain['scan_in']} and {chain['scan_out']}")
        if chain["inversion"] not in (0, 1):
            problems.append(f"chain {index}: inversion {chain['inversion']}")
        flops = [member for member in chain["members"] if member["kind"] == "flop"]
        total_flops += len(flops)
        if [member["position"] for member in flops] != list(range(1, chain["length"] + 1)):
            problems.append(f"chain {index}: cell lines do not number 1 to {chain['length']}")
        latches = []
        position = 0
        for member in chain["members"]:
            if member["kind"] == "flop":
                position = member["position"]
            else:
                latches.append((position, CLOCKS.get(member["domain"]), member["name"]))
        total_lockups += len(latches)
        if latches != chain["latches"] or len(latches) != chain["lockups"]:
            problems.append(f"chain {index}: lockup lines disagree with the cell lines")
        covered = []
        for first, last, clock, edge in chain["segments"]:
            if edge != "rise":
                problems.append(f"chain {index}: segment {first} to {last} on the {edge} edge, "
                                f"the shift check takes rising edges only")
            for member in flops[first - 1:last]:
                if CLOCKS.get(member["domain"]) != clock:
                    problems.append(f"chain {index}: cell {member['position']} is in the "
                                    f"{member['domain']} domain, its segment gives {clock}")
                    break
            covered.extend(range(first, last + 1))
        if covered != list(range(1, chain["length"] + 1)):
            problems.append(f"chain {index}: segments do not cover 1 to {chain['length']} in order")
        boundaries = sorted(last for _, last, _, _ in chain["segments"][:-1])
        if boundaries != sorted(after for after, _, _ in chain["latches"]):
            problems.append(f"chain {index}: segments do not end at the lockup latches")
    if total_flops != int(header["scan_cells"]):
        problems.append(f"{total_flops} cell lines, scan_cells gives {header['scan_cells']}")
    if total_lockups != int(header["lockups"]):
        problems.append(f"{total_lockups} lockup lines, lockups gives {header['lockups']}")
    return problems


# ----------------------------------------------------------------------------
# Shift bench inputs
# ----------------------------------------------------------------------------

def write_plusargs(chains, out):
    for chain in chains:
        out.write(f"+length{chain['index']}={chain['length']} "
                  f"+inversion{chain['index']}={chain['inversion']}\n")


def write_probe(chains, bench, out):
    cells = []
    latches = []
    for chain in chains:
        previous = -1
        for member in chain["members"]:
            if member["kind"] == "flop":
                cells.append((chain["index"], member, previous))
                previous = len(cells) - 1
            else:
                latches.append((chain["index"], member, cells[previous][1]["position"]))

    def array(kind, field, values):
        text = f"  {kind:<5} {field} [{len(values)}] = '{{\n"
        for start in range(0, len(values), 24):
            row = ", ".join(str(value) for value in values[start:start + 24])
            tail = "" if start + 24 >= len(values) else ","
            text += f"    {row}{tail}\n"
        return text + "  };\n"

    domain_index = {"core": 0, "fabric": 1}
    out.write("// " + "=" * 76 + "\n")
    out.write("// scan_cell_probe.sv : scan cells and lockup latches of one chain description\n")
    out.write("// " + "=" * 76 + "\n\n")
    out.write("module scan_cell_probe;\n\n")
    out.write(f"  localparam int CELLS   = {len(cells)};\n")
    out.write(f"  localparam int LATCHES = {max(len(latches), 1)};\n")
    out.write(f"  localparam int USED_LATCHES = {len(latches)};\n\n")
    out.write("  logic qn [CELLS];\n")
    out.write("  logic q  [LATCHES];\n\n")
    out.write(array("int", "chain", [cell[0] for cell in cells]))
    out.write(array("int", "position", [cell[1]["position"] for cell in cells]))
    out.write(array("int", "load_inversion", [cell[1]["load_inversion"] for cell in cells]))
    out.write(array("int", "domain", [domain_index[cell[1]["domain"]] for cell in cells]))
    out.write(array("int", "previous", [cell[2] for cell in cells]))
    padded = latches or [(0, {"load_inversion": 0, "domain": "core"}, 0)]
    out.write(array("int", "latch_chain", [latch[0] for latch in padded]))
    out.write(array("int", "latch_after", [latch[2] for latch in padded]))
    out.write(array("int", "latch_inversion", [latch[1]["load_inversion"] for latch in padded]))
    out.write("\n")
    for index, (_, member, _) in enumerate(cells):
        out.write(f"  assign qn[{index}] = {bench}.dut.\\{member['name']} .QN;\n")
    for index, (_, member, _) in enumerate(latches):
        out.write(f"  assign q[{index}] = {bench}.dut.\\{member['name']} .Q;\n")
    if not latches:
        out.write("  assign q[0] = 1'b0;\n")
    out.write("\nendmodule\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_describe(arguments):
    try:
        netlist = Netlist(arguments.netlist, model_directions(arguments.models))
        chains = trace_chains(netlist)
        domains = {}
        for name, (master, pins) in netlist.instances.items():
            if pins and (register(master) or LATCH_CELL.match(master)):
                domains[name] = clock_of(netlist, name)[0]
        hazards, outputs, writers = capture_hazards(netlist, domains)
    except NetlistError as error:
        print(f"chains: FAIL: {error}")
        return 1

    for chain in chains:
        lockups = len(chain["members"]) - chain["length"]
        print(f"chains: chain {chain['index']:2d}  length {chain['length']:4d}  "
              f"inversion {chain['inversion']}  lockups {lockups}")
    for key in ("macro", "test_clock", "first_stage", "undriven", "gated_clock", "crossing"):
        print(f"chains: capture, {key}: {len(hazards[key])} scan cells")
    problems = check_rules(netlist, chains)
    unknown = sorted(name for name, domain in domains.items() if domain.startswith("unknown"))
    if unknown:
        problems.append(f"{len(unknown)} registers with no known clock, for example {unknown[0]}")
    for problem in problems:
        print(f"chains: FAIL: {problem}")
    if problems:
        return 1

    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    partial = Path(arguments.description + ".part")
    with open(partial, "w") as out:
        describe(chains, hazards, outputs, writers, arguments.netlist, digest, out)
    partial.replace(arguments.description)
    print(f"chains: {sum(chain['length'] for chain in chains)} scan cells on {len(chains)} chains, "
          f"rules met, {arguments.description} written")
    return 0


def command_bench(arguments):
    try:
        header, chains = read_description(arguments.description)
    except DescriptionError as error:
        print(f"chains: FAIL: {error}")
        return 1
    problems = check_description(header, chains)
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    if header["sha256"] != digest:
        problems.append(f"{arguments.description} describes another netlist than {arguments.netlist}")
    for problem in problems:
        print(f"chains: FAIL: {problem}")
    if problems:
        return 1
    with open(arguments.plusargs, "w") as out:
        write_plusargs(chains, out)
    with open(arguments.probe, "w") as out:
        write_probe(chains, arguments.bench, out)
    print(f"chains: shift check of {header['scan_cells']} cells and {header['lockups']} lockup "
          f"latches written from {arguments.description}")
    return 0


def main():
    global CORE_MHZ
    parser = argparse.ArgumentParser(description="Scan chains of the lane.")
    commands = parser.add_subparsers(dest="command", required=True)

    describe_parser = commands.add_parser("describe", help="trace the chains of a netlist")
    describe_parser.add_argument("netlist")
    describe_parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    describe_parser.add_argument("--description", required=True, help="chain description to write")
    describe_parser.add_argument("--core-mhz", type=int, default=CORE_MHZ, help="clk_core frequency of the part")

    bench_parser = commands.add_parser("bench", help="shift bench inputs from a description")
    bench_parser.add_argument("description")
    bench_parser.add_argument("--netlist", required=True, help="netlist the bench simulates")
    bench_parser.add_argument("--plusargs", required=True)
    bench_parser.add_argument("--probe", required=True)
    bench_parser.add_argument("--bench", default="scan_shift_tb")

    arguments = parser.parse_args()
    CORE_MHZ = getattr(arguments, "core_mhz", CORE_MHZ)
    if arguments.command == "describe":
        return command_describe(arguments)
    return command_bench(arguments)


if __name__ == "__main__":
    sys.exit(main())
