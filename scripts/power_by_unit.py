#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off's workload power by unit and by kind
# ============================================================================

# Sums the per-instance power that a sign-off run wrote (power/instances.tsv)
# by unit and by kind of cell. A cell named after its unit keeps it; any other
# cell takes the unit of the cells it drives, as in the layout picture. Kinds:
#   macro           the SRAM macros' own Liberty power
#   clock network   clock-tree buffers and inverters and the clock gates
#   sequential      flops and latches (their clock pins included)
#   combinational   every other cell
# The assumed macro power that the limits add to each macro is shown apart.
# Each instance's total must be the sum of its parts, the parts must add up to
# sign-off's internal, switching and leakage figures, and the table with the
# limits' assumed macro power to sign-off's power_mw, each within 0.01 mW, or
# the script fails.

import argparse
import json
import re
import sys
import tomllib

import picture

UNITS = [
    ("coefficient ingress",  {"u_coef_ingress"}),
    ("luma map and mode map", {"u_lmap_store", "u_mode_map"}),
    ("coefficient buffers",  {"u_coef_ram"}),
    ("pair sequencer",       {"u_pair_sequencer"}),
    ("MAC array",            {"u_mac_array"}),
    ("kernel store",         {"u_kernel_store"}),
    ("kernel bridge",        {"u_kernel_bridge"}),
    ("evaluation",           {"u_lfnst_eval"}),
    ("decision",             {"u_lfnst_decide"}),
    ("level buffers",        {"u_level_ram"}),
    ("egress",               {"u_res_egress"}),
    ("AHB registers",        {"u_ahb_regs"}),
    ("BIST and TAP",         {"u_mbist_ctrl", "u_tap_ctrl"}),
    ("control and resets",   {"u_core_control", "u_reset_sync", "u_bist_request_sync",
                              "u_fabric_request_sync"}),
    ("spare cells",          {"spare"}),
]
SHARED_NAME = "clock tree and scan"
KINDS = ["sequential", "clock network", "combinational", "macro"]

CLOCK_NAMES = re.compile(r"(clkbuf|clkload|clkinv|cts)")
CLOCK_MASTERS = re.compile(r"^ICG")
SEQUENTIAL_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def fail(message):
    print(f"power_by_unit: FAIL {message}")
    sys.exit(1)


def kind_of(name, master, masters):
    if masters[master].kind.startswith("BLOCK"):
        return "macro"
    if CLOCK_MASTERS.match(master) or CLOCK_NAMES.match(name):
        return "clock network"
    if SEQUENTIAL_MASTERS.match(master):
        return "sequential"
    return "combinational"


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != wanted:
        fail(f"{path}: unexpected header {header}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            fail(f"{path}:{number}: unparsed line")
        try:
            values = [float(value) * 1000.0 for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        if abs(sum(values[:3]) - values[3]) > 1e-6:
            fail(f"{path}:{number}: the total is not the sum of its parts")
        power[fields[0].replace("\\", "")] = (fields[1], values)
    if not power:
        fail(f"{path} holds no instances")
    return power


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and kind")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the run read")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--label", required=True, help="the run and commit that the table comes from")
    parser.add_argument("--out", help="text table; printed when left out")
    parser.add_argument("--tsv", help="the same table as tab-separated values")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.run}/report.json: {error}")
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{args.run}/report.json has no {figure}")
    power = read_instances(f"{args.run}/power/instances.tsv")
    try:
        macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no [power] macro_mw in {args.limits}: {error}")

    masters = picture.read_lefs(args.lef)
    design = picture.read_def(args.def_path)
    picture.GROUPS = [(name, 0, heads) for name, heads in UNITS]
    picture.NO_UNIT = len(UNITS)
    groups, _ = picture.assign_units(design, masters)
    names = [name for name, _ in UNITS] + [SHARED_NAME]

    table = {(unit, kind): [0.0, 0.0, 0.0, 0.0] for unit in names for kind in KINDS}
    seen = set()
    macros = 0
    assumed = 0.0
    for (name, master, *_), group in zip(design.components, groups):
        entry = power.get(name)
        if entry is None:
            if masters[master].kind in ("CORE WELLTAP", "CORE SPACER") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            fail(f"{name} ({master}) has no power in the run")
        if entry[0] != master:
            fail(f"{name} is {master} in the DEF and {entry[0]} in the run")
        seen.add(name)
        kind = kind_of(name, master, masters)
        if kind == "macro":
            if master not in macro_mw:
                fail(f"{name}: no assumed power for {master} in {args.limits}")
            macros += 1
            assumed += macro_mw[master]
        cell = table[(names[group], kind)]
        for index, value in enumerate(entry[1]):
            cell[index] += value
    missing = [name for name, (_, values) in power.items() if name not in seen and values[3] > 0.0]
    if missing:
        fail(f"{len(missing)} instances of the run with power are not in the DEF, such as {missing[0]}")

    total = sum(cell[3] for cell in table.values())
    liberty_macro = sum(table[(unit, "macro")][3] for unit in names)
    if abs(liberty_macro + assumed - figures["macro_power_mw"]) > 0.01:
        fail(f"the macros add to {liberty_macro:.3f} mW and {assumed:.3f} mW assumed, "
             f"not sign-off's {figures['macro_power_mw']:.3f} mW")
    by_part = [sum(cell[index] for cell in table.values()) for index in range(3)]
    for value, figure in zip(by_part, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if not isinstance(figures.get(figure), (int, float)) or abs(value - figures[figure]) > 0.01:
            fail(f"the {figure.split('_')[0]} power adds to {value:.3f} mW, not sign-off's {figures.get(figure)}")
    if abs(total + assumed - figures["power_mw"]) > 0.01:
        fail(f"the table adds to {total:.3f} mW and {assumed:.3f} mW assumed, "
             f"not sign-off's {figures['power_mw']:.3f} mW")

    lines = [f"# Workload power by unit and kind (mW), from {args.label}",
             f"# written by scripts/power_by_unit.py from the run's power/instances.tsv and report.json",
             ""]
    width = max(len(name) for name in names) + 2
    head = f"{'unit':<{width}}" + "".join(f"{kind:>15}" for kind in KINDS) + f"{'total':>10}"
    lines.append(head)
    lines.append("-" * len(head))
    rows = []
    for unit in names:
        values = [table[(unit, kind)][3] for kind in KINDS]
        rows.append((unit, values))
        lines.append(f"{unit:<{width}}" + "".join(f"{value:>15.3f}" for value in values) + f"{sum(values):>10.3f}")
    sums = [sum(table[(unit, kind)][3] for unit in names) for kind in KINDS]
    lines.append("-" * len(head))
    lines.append(f"{'cells and macros':<{width}}" + "".join(f"{value:>15.3f}" for value in sums) + f"{total:>10.3f}")
    lines.append("")
    lines.append(f"internal {by_part[0]:.3f}, switching {by_part[1]:.3f}, leakage {by_part[2]:.3f} mW")
    lines.append(f"assumed macro power {assumed:.3f} mW ({macros} macros)")
    lines.append(f"sign-off power_mw {figures['power_mw']:.3f} mW = {total:.3f} + {assumed:.3f}")
    for figure in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                   "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if isinstance(figures.get(figure), (int, float)):
            lines.append(f"sign-off {figure} {figures[figure]:.3f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)
    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("unit\t" + "\t".join(KINDS) + "\ttotal\n")
            for unit, values in rows:
                stream.write(unit + "\t" + "\t".join(f"{value:.4f}" for value in values) + f"\t{sum(values):.4f}\n")


if __name__ == "__main__":
    main()
