#!/usr/bin/env python3
# ============================================================================
# tap_description.py : TAP description of the lane from its RTL
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

ENTITY = "lfnst_lane"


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
    return rtl


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------

def read_document(interface_path, specification_path):
    text = Path(interface_path).read_text()
    document = {}
    section = find(r"^6\.2 Instructions$(.*?)^6\.3", text, "interface section 6.2",
                   re.MULTILINE | re.DOTALL).group(1)
    rows = re.findall(r"^([01]{4})\s+``(\w+)``\s+(\d+)\s+(.*)$", section, re.MULTILINE)
    if not rows:
        raise DescriptionError("no instruction rows in interface section 6.2")
    document["instructions"] = {name: (code, int(length)) for code, name, length, _ in rows}
    document["idcode"] = int(find(r"captures the IDCODE, 0x([0-9A-Fa-f]+)", section,
                                  "IDCODE value in interface section 6.2").group(1), 16)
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
    if rtl["idcode"] != document["idcode"]:
        problems.append(f"IDCODE {rtl['idcode']:08X} in the RTL, {document['idcode']:08X} documented")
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
    return problems


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

def write_description(rtl, document, sources, out):
    length = rtl["ir_length"]
    named = dict(rtl["codes"])
    bypass_codes = [format(code, f"0{length}b") for code in range(1 << length)
                    if format(code, f"0{length}b") not in named.values()]
    idcode = format(rtl["idcode"], "032b")
    status_length = rtl["lengths"]["MBIST_STATUS"]
    start_length = rtl["lengths"].get("MBIST_START", rtl["lengths"]["default"])

    out.write(f"""\
-- ==========================================================================
-- {ENTITY}.tap : test access port of the lane, in BSDL form
-- ==========================================================================
--
-- Written from {', '.join(sources)}.
-- The lane has no boundary register, so BOUNDARY_LENGTH is 0 and no
-- boundary cells or package pins follow. A tool that needs a whole BSDL file
-- takes these attributes into the chip's own file. trst_n is sampled on the
-- rising edge of tck and acts only while tck runs. tdo_en is 1 while tdo
-- drives, from the falling edge in the first Shift-IR or Shift-DR cycle to
-- the falling edge in Exit1-IR or Exit1-DR.

entity {ENTITY} is

  port (
    tck    : in  bit;
    tms    : in  bit;
    tdi    : in  bit;
    trst_n : in  bit;
    tdo    : out bit;
    tdo_en : out bit
  );

  attribute TAP_SCAN_IN    of tdi    : signal is true;
  attribute TAP_SCAN_MODE  of tms    : signal is true;
  attribute TAP_SCAN_OUT   of tdo    : signal is true;
  attribute TAP_SCAN_RESET of trst_n : signal is true;
  attribute TAP_SCAN_CLOCK of tck    : signal is ({document['tck_mhz']:.1f}e6, BOTH);

  attribute INSTRUCTION_LENGTH  of {ENTITY} : entity is {length};
  attribute INSTRUCTION_OPCODE  of {ENTITY} : entity is
""")
    rows = [f"{name} ({code})" for name, code in sorted(named.items(), key=lambda item: item[1])]
    rows.append(f"BYPASS ({', '.join(sorted(bypass_codes, key=lambda code: code != '1' * length))})")
    for index, row in enumerate(rows):
        tail = ";" if index == len(rows) - 1 else " &"
        separator = "" if index == len(rows) - 1 else ", "
        out.write(f"    \"{row}{separator}\"{tail}\n")
    out.write(f"""\
  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{rtl['ir_capture']}";

  attribute IDCODE_REGISTER of {ENTITY} : entity is
    "{idcode[0:4]}" &                -- version
    "{idcode[4:20]}" &    -- part number
    "{idcode[20:31]}" &         -- manufacturer, set at chip integration
    "{idcode[31]}";                    -- mandatory 1

  attribute REGISTER_ACCESS of {ENTITY} : entity is
    "BYPASS (BYPASS), " &
    "MBIST_START_DR[{start_length}] (MBIST_START CAPTURES ({'0' * start_length})), " &
    "MBIST_STATUS_DR[{status_length}] (MBIST_STATUS CAPTURES ({'X' * status_length}))";

  attribute BOUNDARY_LENGTH of {ENTITY} : entity is 0;

end {ENTITY};

-- Data registers, shifted least significant bit first
--
--   register         bits  instruction     capture value
--   IDCODE           {rtl['lengths']['IDCODE']:>4}  IDCODE          0x{rtl['idcode']:08X}
--   MBIST_START_DR   {start_length:>4}  MBIST_START     0 (the BIST request is 1 from Update-IR)
--   MBIST_STATUS_DR  {status_length:>4}  MBIST_STATUS    status below
--   BYPASS           {rtl['lengths']['default']:>4}  BYPASS          0
--
-- MBIST_STATUS_DR capture, synchronized to tck
--
--   bits   content
""")
    for bits, content in document["status_bits"]:
        out.write(f"--   {bits:<5}  {content.strip()}\n")
    out.write("--\n")
    for line in textwrap.wrap(document["pass_numbering"], 72):
        out.write(f"-- {line}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the TAP description from the RTL.")
    parser.add_argument("--tap", default="rtl/tap_ctrl.sv")
    parser.add_argument("--top", default="rtl/lfnst_lane.sv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rtl = read_rtl(arguments.tap, arguments.top)
        document = read_document(arguments.interface, arguments.specification)
    except DescriptionError as error:
        print(f"tap: FAIL: {error}")
        return 1
    problems = compare(rtl, document)
    for problem in problems:
        print(f"tap: FAIL: {problem}")
    if problems:
        return 1
    with open(arguments.out, "w") as out:
        write_description(rtl, document, [arguments.tap, arguments.top], out)
    print(f"tap: IDCODE {rtl['idcode']:08X}, {len(rtl['codes'])} instructions and BYPASS, "
          f"RTL agrees with the interface document")
    return 0


if __name__ == "__main__":
    sys.exit(main())
