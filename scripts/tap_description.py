#!/usr/bin/env python3
# ============================================================================
# tap_description.py : TAP description of the lane and its check inputs
# ============================================================================

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

DESIGN       = "lfnst_lane"
CORE_MHZ     = 1100
PERIOD_NS    = 0.909


class DescriptionError(Exception):
    pass


def find(pattern, text, what, flags=re.MULTILINE):
    match = re.search(pattern, text, flags)
    if match is None:
        raise DescriptionError(f"{what} not found")
    return match


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if match is None:
        raise DescriptionError(f"constant {text} is not read")
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

def read_rtl(tap_path, top_path):
    tap = Path(tap_path).read_text()
    top = Path(top_path).read_text()
    rtl = {}

    width, rtl["idcode"] = verilog_number(
        find(r"parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*([^\s,)]+)", tap, "IDCODE parameter").group(1))
    override = re.search(r"tap_ctrl\s*#\s*\(\s*\.IDCODE\s*\(\s*([^)\s]+)\s*\)", top)
    if override:
        width, rtl["idcode"] = verilog_number(override.group(1))
    if width != 32:
        raise DescriptionError(f"IDCODE has {width} bits")

    msb = find(r"logic\s*\[(\d+):0\]\s*instruction_q\s*;", tap, "instruction register").group(1)
    rtl["ir_length"] = int(msb) + 1
    length, capture = verilog_number(
        find(r"localparam\s+logic\s*\[\d+:0\]\s*IR_CAPTURE\s*=\s*([^;]+);", tap, "IR capture").group(1))
    rtl["ir_capture"] = format(capture, f"0{rtl['ir_length']}b")

    rtl["codes"] = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*INSTR_(\w+)\s*=\s*([^;]+);", tap):
        _, code = verilog_number(value)
        rtl["codes"][name] = format(code, f"0{rtl['ir_length']}b")
    if not rtl["codes"]:
        raise DescriptionError("no instruction codes found")

    # Lengths follow the shift branch: a register of N bits takes tdi into bit N-1.
    shift = find(r"state_q\s*==\s*SHIFT_DR\)\s*begin\s*case\s*\(instruction_q\)(.*?)endcase", tap,
                 "shift of the data registers", re.DOTALL).group(1)
    rtl["lengths"] = {}
    for label, target in re.findall(r"^\s*(INSTR_\w+|default)\s*:\s*dr_shift_q(\[[^\]]*\])?\s*<=", shift,
                                    re.MULTILINE):
        if target in ("", None):
            length = 32
        elif re.fullmatch(r"\[(\d+):0\]", target):
            length = int(target[1:].split(":")[0]) + 1
        elif target == "[0]":
            length = 1
        else:
            raise DescriptionError(f"shift target dr_shift_q{target} is not read")
        rtl["lengths"][label.replace("INSTR_", "")] = length
    if "default" not in rtl["lengths"]:
        raise DescriptionError("the shift branch has no default register")

    capture = find(r"state_q\s*==\s*CAPTURE_DR\)\s*begin\s*case\s*\(instruction_q\)(.*?)endcase", tap,
                   "capture of the data registers", re.DOTALL).group(1)
    rtl["captures"] = {}
    for label, value in re.findall(r"^\s*(INSTR_\w+|default)\s*:\s*dr_shift_q\s*<=\s*([^;]+);", capture,
                                   re.MULTILINE):
        rtl["captures"][label.replace("INSTR_", "")] = value.strip()
    if rtl["captures"].get("default") != "32'd0":
        raise DescriptionError("the default data register does not capture 0")
    return rtl


def read_bist(mbist_path, sync_path, control_path):
    """Core cycles from the BIST request's arrival to done, from the RTL."""
    mbist = Path(mbist_path).read_text()
    sync = Path(sync_path).read_text()
    control = Path(control_path).read_text()
    bist = {}

    stages = re.findall(r"^\s*stage(\d)_q\s*<=", sync, re.MULTILINE)
    bist["sync_stages"] = len(set(stages))
    if bist["sync_stages"] < 2:
        raise DescriptionError("the synchronizer stages are not read")
    # The start register takes the rise of the TAP's request in one cycle, as
    # an expression of its own or through the assign of tap_rise (release 1.1).
    rise = r"test_mode\s*&\s*bist_request_sync\s*&\s*~bist_request_copy_q"
    starts = [value for value in re.findall(r"bist_start_q\s*<=\s*([^;]+);", control)
              if not re.fullmatch(r"\s*1'b[01]\s*", value)]
    if len(starts) != 1:
        raise DescriptionError("the start register of the core control not found")
    start = starts[0]
    if not re.fullmatch(rise + r"\s*", start):
        find(r"\btap_rise\b", start, "the TAP's rise in the start register")
        find(rf"assign\s+tap_rise\s*=\s*{rise}\s*;", control, "the TAP's rise of the core control")

    for key, name in (("settle", "STOP_SETTLE"), ("drain", "DRAIN_CYCLES")):
        bist[key] = int(find(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", mbist, name).group(1))
    address_msb = int(find(r"logic\s*\[(\d+):0\]\s*address_q\s*;", mbist, "BIST address").group(1))
    bist["addresses"] = 1 << (address_msb + 1)

    elements = re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*ELEMENT_(\w+)\s*=\s*\d+'d(\d+)\s*;", mbist)
    elements = [name for name, _ in sorted(elements, key=lambda item: int(item[1]))]
    single = set(re.findall(r"element_q\s*!=\s*ELEMENT_(\w+)",
                            find(r"assign\s+two_ops\s*=([^;]+);", mbist, "two_ops").group(1)))
    if not elements or not single <= set(elements):
        raise DescriptionError("the March elements are not read")
    bist["elements"] = [(name, 1 if name in single else 2) for name in elements]
    bist["march"] = bist["addresses"] * sum(ops for _, ops in bist["elements"])

    depths = find(r"localparam\s+int\s+DEPTH\s*\[MACROS\]\s*=\s*'\{([^}]*)\}", mbist, "macro depths").group(1)
    bist["depths"] = [int(value) for value in depths.split(",")]

    bist["steps"] = [
        ("request through the core synchronizer", bist["sync_stages"],
         f"bit_sync, {bist['sync_stages']} stages"),
        ("start pulse of the core control", 1, "bist_start_q"),
        ("controller leaves idle", 1, "state_q to STATE_SETTLE"),
        ("settle, lane already drained", bist["settle"] + 1, "STOP_SETTLE + 1"),
        ("March C-", bist["march"], f"{bist['addresses']} addresses, "
         f"{sum(ops for _, ops in bist['elements'])} operations each"),
        ("drain of the last read", bist["drain"], "DRAIN_CYCLES, pass bits written"),
        ("finish", 1, "running cleared, done set"),
    ]
    bist["done_cycles"] = sum(cycles for _, cycles, _ in bist["steps"])
    return bist


def read_pass_map(package_path, top_path, rtl_dir):
    """Macro instance behind each pass bit, from the fail wiring of the RTL."""
    package = Path(package_path).read_text()
    top = Path(top_path).read_text()
    constants = {name: int(value) for name, value in
                 re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package)}

    def evaluate(expression):
        total = 0
        for term in expression.replace(" ", "").split("+"):
            total += int(term) if term.isdigit() else constants[term]
        return total

    instances = re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", top, re.MULTILINE | re.DOTALL)
    bits = {}
    for module, name, body in instances:
        connection = re.search(r"\.bist_fail\s*\(\s*bist_fails\[([^\]]+)\]\s*\)", body)
        if connection is None:
            continue
        indices = connection.group(1).split(":")
        if len(indices) == 1:
            bits[evaluate(indices[0])] = f"{name}.u_macro"
            continue
        low = evaluate(indices[1])
        inner = Path(rtl_dir, f"{module}.sv").read_text()
        for inner_name, index in re.findall(
                r"^\s*\w+\s+(u_\w+)\s*\([^;]*?\.bist_fail\s*\(\s*bist_fail\[(\d+)\]\s*\)", inner,
                re.MULTILINE | re.DOTALL):
            bits[low + int(index)] = f"{name}.{inner_name}.u_macro"
    macros = constants.get("MACROS")
    if macros is None or sorted(bits) != list(range(macros)):
        raise DescriptionError(f"pass bits {sorted(bits)} do not cover the {macros} macros")
    return [bits[index] for index in range(macros)]


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------

def read_document(interface_path, specification_path, release):
    text = Path(interface_path).read_text()
    document = {}
    releases = dict(re.findall(r"^(\d+\.\d+)\s+0x[0-9A-Fa-f]{8}\s+0x([0-9A-Fa-f]{8})\s", text, re.MULTILINE))
    if release not in releases:
        raise DescriptionError(f"release {release} is not in the interface document's release table")
    section = find(r"^6\.2 Instructions$(.*?)^6\.3", text, "interface section 6.2",
                   re.MULTILINE | re.DOTALL).group(1)
    rows = re.findall(r"^([01]{4})\s+``(\w+)``\s+(\d+)\s+(.*)$", section, re.MULTILINE)
    if not rows:
        raise DescriptionError("no instruction rows in interface section 6.2")
    document["instructions"] = {name: (code, int(length)) for code, name, length, _ in rows}
    document["idcode"] = int(releases[release], 16)
    document["ir_capture"] = find(r"Capture-IR loads ([01]+)\.", text, "Capture-IR value").group(1)
    document["ir_length"] = int(find(r"a (\d+)-bit instruction\s+register", text,
                                     "instruction length").group(1))
    status = find(r"^6\.3 BIST status$(.*?)^7\.", text, "interface section 6.3",
                  re.MULTILINE | re.DOTALL).group(1)
    document["status_bits"] = re.findall(r"^(\d+(?::\d+)?)\s{2,}(\S.*)$", status, re.MULTILINE)
    numbering = find(r"^(The pass bits are numbered.*?)\n\n", status, "pass bit numbering",
                     re.MULTILINE | re.DOTALL).group(1)
    document["pass_numbering"] = " ".join(numbering.split())

    specification = Path(specification_path).read_text()
    document["tck_mhz"] = float(find(r"^test\s+``tck``\s+(\d+)\s+MHz", specification,
                                     "tck frequency in the specification").group(1))
    return document


def compare(rtl, document):
    problems = []
    if rtl["ir_capture"] != document["ir_capture"]:
        problems.append(f"Capture-IR {rtl['ir_capture']} in the RTL, {document['ir_capture']} documented")
    if rtl["ir_length"] != document["ir_length"]:
        problems.append(f"instruction length {rtl['ir_length']} in the RTL, "
                        f"{document['ir_length']} documented")
    for name, (code, length) in document["instructions"].items():
        if name == "BYPASS":
            if code in rtl["codes"].values():
                problems.append(f"BYPASS code {code} selects another instruction in the RTL")
            if rtl["lengths"]["default"] != length:
                problems.append(f"BYPASS register has {rtl['lengths']['default']} bits in the RTL, "
                                f"{length} documented")
            continue
        if rtl["codes"].get(name) != code:
            problems.append(f"{name} code {rtl['codes'].get(name)} in the RTL, {code} documented")
        rtl_length = rtl["lengths"].get(name, rtl["lengths"]["default"])
        if rtl_length != length:
            problems.append(f"{name} register has {rtl_length} bits in the RTL, {length} documented")
    for name in rtl["codes"]:
        if name not in document["instructions"]:
            problems.append(f"{name} is in the RTL but not documented")
    status_bits = {bits for bits, _ in document["status_bits"]}
    if status_bits != {"11", "10", "9:0"}:
        problems.append(f"BIST status bits {sorted(status_bits)} documented, 11, 10 and 9:0 expected")
    return problems


def read_idcode_log(path):
    lines = Path(path).read_text().splitlines()
    values = [line.split()[2] for line in lines if re.fullmatch(r"tap: idcode [0-9a-f]{8}", line)]
    if len(values) != 1:
        raise DescriptionError(f"{path} gives {len(values)} IDCODE values read from the netlist")
    return int(values[0], 16)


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


def opcode_table(rtl):
    length = rtl["ir_length"]
    names = {code: name for name, code in rtl["codes"].items()}
    rows = []
    for value in range(1 << length):
        code = format(value, f"0{length}b")
        name = names.get(code)
        if name is None:
            rows.append((code, "BYPASS", "BYPASS", rtl["lengths"]["default"], "0"))
        elif name in rtl["lengths"]:
            capture = rtl["captures"].get(name, "32'd0")
            register = "IDCODE" if name == "IDCODE" else f"{name}_DR"
            value_text = "idcode" if capture == "IDCODE" else "0" if capture == "32'd0" else "status"
            rows.append((code, name, register, rtl["lengths"][name], value_text))
        else:
            rows.append((code, name, "BYPASS", rtl["lengths"]["default"], "0"))
    return rows


def write_description(rtl, bist, macros, document, idcode, netlist, digest, out):
    length = rtl["ir_length"]
    rows = opcode_table(rtl)
    version = idcode >> 28
    part = (idcode >> 12) & 0xFFFF
    manufacturer = (idcode >> 1) & 0x7FF
    codes = {name: code for code, name, _, _, _ in rows}
    status_length = rtl["lengths"]["MBIST_STATUS"]
    done_ns = bist["done_cycles"] * PERIOD_NS
    tck_ns = 1000.0 / document["tck_mhz"]
    idle_cycles = int(done_ns // tck_ns) + 1

    out.write(f"# {'=' * 74}\n# {DESIGN}.tap : test access port of the lane\n# {'=' * 74}\n#\n")
    out.write(paragraph(
        f"The lane has an IEEE 1149.1 TAP with the 16-state controller, a {length}-bit "
        f"instruction register and three data registers: IDCODE, BYPASS and the "
        f"{status_length}-bit BIST status. It runs at up to {document['tck_mhz']:.0f} MHz on "
        f"tck and is reset by trst_n, which is sampled on the rising edge of tck. tdo and "
        f"tdo_en change on the falling edge, and both are 0 while trst_n is 0. Registers shift "
        f"in at tdi and out at tdo, least significant bit first. This file is written by make "
        f"chains, and make check-tap-description checks it against a simulation of the netlist "
        f"named below. Lines that begin with # are notes, and every other line is data."))
    out.write(f"\ndesign      {DESIGN}\nnetlist     {netlist}\nsha256      {digest}\n"
              f"ir_length   {length}\nir_capture  {rtl['ir_capture']}\nidcode      0x{idcode:08X}\n"
              f"tck_mhz     {document['tck_mhz']:.0f}\n")

    out.write(ruled("1. Instructions"))
    out.write(paragraph(
        f"Every code of the instruction register is listed below with the data register it "
        f"selects, the register's length and the value it captures. Capture-IR loads "
        f"{rtl['ir_capture']}. Test-Logic-Reset selects IDCODE. Codes that the RTL does not "
        f"name select the 1-bit BYPASS register, and so does MBIST_START, whose effect is the "
        f"BIST request it raises from Update-IR while it stays the current instruction."))
    out.write(paragraph("The columns are code, instruction, register, length and capture."))
    for code, name, register, bits, capture in rows:
        capture_text = f"0x{idcode:08X}" if capture == "idcode" else capture
        out.write(f"opcode  {code}  {name:<13} {register:<16} {bits:>3}  {capture_text}\n")
    out.write("#\n")

    out.write(ruled("2. Data registers"))
    out.write(paragraph(
        f"The IDCODE register holds 0x{idcode:08X}, read back from the netlist in simulation. "
        f"Its fields are these."))
    out.write(f"field  IDCODE  31:28  version       0x{version:X}\n"
              f"field  IDCODE  27:12  part          0x{part:04X}\n"
              f"field  IDCODE  11:1   manufacturer  0x{manufacturer:03X}\n"
              f"field  IDCODE  0      fixed         {idcode & 1}\n#\n")
    if manufacturer == 0:
        out.write(paragraph(
            "The manufacturer field is 0, which is not a JEDEC code. The interface document "
            "(section 6.2) leaves it to chip integration, so the chip's own description must "
            "either give 0 for this block or the block must be hardened again with the chip's "
            "code."))
    if rtl["idcode"] != idcode:
        out.write(paragraph(
            f"The RTL gives 0x{rtl['idcode']:08X}, which differs from the value that the netlist "
            f"carries. The netlist's value is the one given here."))
    out.write(paragraph(
        f"MBIST_STATUS_DR captures the BIST status through tck synchronizers for running and "
        f"done. The pass bits are taken only while the synchronized done is 1 and read 0 "
        f"otherwise. Its bits are these, with the macro instance and words of each pass bit."))
    out.write(f"bit  MBIST_STATUS_DR  11  running\nbit  MBIST_STATUS_DR  10  done\n")
    for index, macro in enumerate(macros):
        out.write(f"bit  MBIST_STATUS_DR  {index:<2}  pass  {macro}  {bist['depths'][index]}\n")
    out.write("#\n")
    for line in textwrap.wrap(document["pass_numbering"], 74):
        out.write(f"# {line}\n")
    out.write("#\n")

    out.write(ruled("3. Boundary scan"))
    out.write(paragraph(
        "The block has no boundary register. EXTEST and SAMPLE/PRELOAD are therefore not "
        f"implemented as IEEE 1149.1 defines them, and code {'0' * length}, the usual EXTEST "
        "code, selects BYPASS. This is a deviation that the chip's boundary-scan plan must "
        "list, and the block makes no claim of compliance. The chip's own boundary register "
        "and BSDL must come from the chip's TAP, with this TAP reached behind it."))

    out.write(ruled("4. Memory BIST"))
    out.write(paragraph(
        f"Memory BIST runs with test_mode at 1, scan_en at 0, rst_core_n released and "
        f"clk_core at {CORE_MHZ:,} MHz. hclk is not needed. The sequence is as follows."))
    out.write(paragraph(
        f"1. Reset the TAP (trst_n at 0 for one tck cycle) and go to Run-Test/Idle."))
    out.write(paragraph(
        f"2. Shift {codes['MBIST_START']} (MBIST_START) into the instruction register. The BIST "
        f"request rises at the falling edge of tck in Update-IR."))
    out.write(paragraph(
        f"3. Shift {codes['MBIST_STATUS']} (MBIST_STATUS) into the instruction register. The "
        f"request falls, which leaves the running BIST alone."))
    out.write(paragraph(
        f"4. Wait in Run-Test/Idle for at least {bist['done_cycles']:,} cycles of clk_core "
        f"({done_ns:,.1f} ns) after the request rose, or {idle_cycles} tck cycles at "
        f"{document['tck_mhz']:.0f} MHz."))
    out.write(paragraph(
        f"5. Scan the {status_length}-bit data register and repeat until done (bit 10) is 1. "
        f"Each pass bit is then 1 for a macro that passed and 0 for one that failed, and "
        f"running (bit 11) is 0. 0x7FF is a pass of all ten macros."))
    out.write(paragraph(
        "Every word of all ten macros holds 0 afterwards, so the kernels must be loaded again "
        "before the next pair. rst_core_n stops a running BIST and clears the status, and "
        "trst_n leaves it running."))
    out.write(paragraph(
        f"The count of core cycles was derived from the RTL as below, counting from the first "
        f"rising edge of clk_core after the request rises, which loads the first synchronizer "
        f"stage, to the edge that sets done. Settle takes longer while pairs are still in the "
        f"lane. The March runs every element over all {bist['addresses']} addresses, and the "
        f"smaller macros skip the addresses they lack. make check-tap-description measures the "
        f"count on the netlist to within two cycles."))
    steps = [("step", "cycles", "from the RTL")]
    steps += [(name, f"{cycles:,}", source) for name, cycles, source in bist["steps"]]
    steps.append(("total", f"{bist['done_cycles']:,}", f"{done_ns:,.1f} ns at {PERIOD_NS} ns"))
    out.write(table(steps, (38, 6, 0)))
    elements = " ".join(f"{name}:{ops}" for name, ops in bist["elements"])
    out.write(paragraph(
        f"The elements and their operations per address are {elements}. The status reaches "
        f"tck through two synchronizer stages, so done is captured at Capture-DR when it was 1 "
        f"at the rising edge of tck that left Run-Test/Idle, two edges before."))
    out.write(f"bist_done_cycles  {bist['done_cycles']}\nbist_period_ns    {PERIOD_NS}\n")


# ----------------------------------------------------------------------------
# Description reader and check inputs
# ----------------------------------------------------------------------------

HEADER_KEYS = ("design", "netlist", "sha256", "ir_length", "ir_capture", "idcode", "tck_mhz",
               "bist_done_cycles", "bist_period_ns")


def read_description(path):
    header = {}
    opcodes = {}
    bits = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()

        def fail(message):
            raise DescriptionError(f"{path}:{number}: {message}: {line!r}")

        if words[0] in HEADER_KEYS and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "opcode" and len(words) == 6:
            _, code, name, register, length, capture = words
            if not re.fullmatch(r"[01]+", code) or not length.isdigit():
                fail("opcode line not read")
            if code in opcodes:
                fail("code given twice")
            if capture == "status":
                capture_value = None
            elif re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", capture):
                capture_value = int(capture, 0)
            else:
                fail("capture not read")
            opcodes[code] = {"name": name, "register": register, "length": int(length),
                             "capture": capture_value}
        elif words[0] == "field" and len(words) == 5:
            pass
        elif words[0] == "bit" and len(words) in (4, 6) and words[2].isdigit():
            bits.setdefault(words[1], {})[int(words[2])] = words[3]
        else:
            fail("line not read")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise DescriptionError(f"{path}: no {', '.join(missing)} line")
    return header, opcodes, bits


def write_plusargs(header, opcodes, bits, path, out):
    length = int(header["ir_length"])
    expected = {format(value, f"0{length}b") for value in range(1 << length)}
    if set(opcodes) != expected:
        raise DescriptionError(f"{path}: opcodes do not cover all {1 << length} codes")
    if not re.fullmatch(f"[01]{{{length}}}", header["ir_capture"]):
        raise DescriptionError(f"{path}: IR capture {header['ir_capture']} has not {length} bits")
    by_name = {entry["name"]: code for code, entry in opcodes.items()}
    for name in ("IDCODE", "MBIST_START", "MBIST_STATUS"):
        if name not in by_name:
            raise DescriptionError(f"{path}: no opcode selects {name}")
    status = bits.get("MBIST_STATUS_DR", {})
    names = {name: [index for index, value in status.items() if value == name]
             for name in ("running", "done", "pass")}
    if len(names["running"]) != 1 or len(names["done"]) != 1 or not names["pass"]:
        raise DescriptionError(f"{path}: the status bits are not all given")
    passes = sorted(names["pass"])
    if passes != list(range(passes[0], passes[0] + len(passes))):
        raise DescriptionError(f"{path}: the pass bits are not contiguous")

    out.write(f"+ir_length={length} +ir_capture={header['ir_capture']} "
              f"+idcode={int(header['idcode'], 0):08x}\n")
    for code, entry in sorted(opcodes.items()):
        value = int(code, 2)
        out.write(f"+dr_length{value}={entry['length']}")
        if entry["capture"] is not None:
            out.write(f" +dr_capture{value}={entry['capture']:x}")
        out.write("\n")
    out.write(f"+idcode_code={by_name['IDCODE']} +start_code={by_name['MBIST_START']} "
              f"+status_code={by_name['MBIST_STATUS']}\n")
    out.write(f"+running_bit={names['running'][0]} +done_bit={names['done'][0]} "
              f"+pass_lsb={passes[0]} +pass_bits={len(passes)}\n")
    out.write(f"+bist_done_cycles={header['bist_done_cycles']} "
              f"+period_ns={header['bist_period_ns']}\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_describe(arguments):
    rtl_dir = Path(arguments.tap).parent
    try:
        rtl = read_rtl(arguments.tap, arguments.top)
        bist = read_bist(arguments.mbist, rtl_dir / "bit_sync.sv", rtl_dir / "core_control.sv")
        macros = read_pass_map(rtl_dir / "lfnst_pkg.sv", arguments.top, rtl_dir)
        document = read_document(arguments.interface, arguments.specification, arguments.release)
        idcode = read_idcode_log(arguments.idcode_log)
    except (DescriptionError, OSError) as error:
        print(f"tap: FAIL: {error}")
        return 1
    problems = compare(rtl, document)
    if len(bist["depths"]) != len(macros):
        problems.append(f"{len(bist['depths'])} macro depths, {len(macros)} pass bits")
    if idcode != rtl["idcode"]:
        problems.append(f"the netlist carries IDCODE {idcode:08X}, the RTL gives {rtl['idcode']:08X}")
    if idcode != document["idcode"]:
        problems.append(f"the netlist carries IDCODE {idcode:08X}, {document['idcode']:08X} documented")
    for problem in problems:
        print(f"tap: FAIL: {problem}")
    if problems:
        return 1
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    partial = Path(arguments.out + ".part")
    with open(partial, "w") as out:
        write_description(rtl, bist, macros, document, idcode, arguments.netlist, digest, out)
    partial.replace(arguments.out)
    print(f"tap: IDCODE {idcode:08X} read from {arguments.netlist}, {len(rtl['codes'])} instructions "
          f"and BYPASS, BIST done after {bist['done_cycles']} core cycles, {arguments.out} written")
    return 0


def command_bench(arguments):
    try:
        header, opcodes, bits = read_description(arguments.description)
        digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
        if header["sha256"] != digest:
            raise DescriptionError(f"{arguments.description} describes another netlist than "
                                   f"{arguments.netlist}")
        with open(arguments.plusargs, "w") as out:
            write_plusargs(header, opcodes, bits, arguments.description, out)
    except (DescriptionError, OSError) as error:
        print(f"tap: FAIL: {error}")
        return 1
    print(f"tap: check of {len(opcodes)} opcodes written from {arguments.description}")
    return 0


def main():
    global CORE_MHZ, PERIOD_NS
    parser = argparse.ArgumentParser(description="TAP description of the lane.")
    commands = parser.add_subparsers(dest="command", required=True)

    describe_parser = commands.add_parser("describe", help="write the TAP description")
    describe_parser.add_argument("--tap", default="rtl/tap_ctrl.sv")
    describe_parser.add_argument("--top", default="rtl/lfnst_lane.sv")
    describe_parser.add_argument("--mbist", default="rtl/mbist_ctrl.sv")
    describe_parser.add_argument("--interface", default="doc/interface.rst")
    describe_parser.add_argument("--specification", default="doc/specification.rst")
    describe_parser.add_argument("--release", required=True, help="release whose IDCODE the document gives")
    describe_parser.add_argument("--idcode-log", required=True, help="log of the IDCODE read")
    describe_parser.add_argument("--netlist", required=True, help="netlist the IDCODE was read from")
    describe_parser.add_argument("--out", required=True)
    describe_parser.add_argument("--core-mhz", type=int, default=CORE_MHZ, help="clk_core frequency of the part")

    bench_parser = commands.add_parser("bench", help="check inputs from a description")
    bench_parser.add_argument("description")
    bench_parser.add_argument("--netlist", required=True, help="netlist the check simulates")
    bench_parser.add_argument("--plusargs", required=True)

    arguments = parser.parse_args()
    CORE_MHZ = getattr(arguments, "core_mhz", CORE_MHZ)
    PERIOD_NS = round(1000.0 / CORE_MHZ, 3)
    if arguments.command == "describe":
        return command_describe(arguments)
    return command_bench(arguments)


if __name__ == "__main__":
    sys.exit(main())
