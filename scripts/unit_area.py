#!/usr/bin/env python3
# ============================================================================
# unit_area.py : cell area of netlists by unit
# ============================================================================

import argparse
import re
import sys

import picture


def fail(message):
    print(f"unit_area: FAIL {message}")
    sys.exit(1)


# A flat netlist as the picture's design: every cell at the origin, and each
# net with the pins that it joins
def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    design = picture.Design()
    nets = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for master, name, body in cell.findall(text):
        if master not in masters:
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            fail(f"{path}: no LEF for {master} ({name})")
        name = name.lstrip("\\")
        design.components.append((name, master, 0, 0, "N"))
        for pin_name, net in pin.findall(body):
            if net:
                nets.setdefault(net, []).append((name, pin_name))
    if not design.components:
        fail(f"{path} holds no cells")
    design.nets = list(nets.values())
    return design


def unit_areas(path, masters):
    design = read_netlist(path, masters)
    groups, _ = picture.assign_units(design, masters)
    areas = [0.0] * (len(picture.GROUPS) + 1)
    counts = [0] * (len(picture.GROUPS) + 1)
    for (name, master, *_), group in zip(design.components, groups):
        if masters[master].kind.startswith("BLOCK"):
            continue
        areas[group] += masters[master].width * masters[master].height
        counts[group] += 1
    return areas, counts


def main():
    parser = argparse.ArgumentParser(description="Cell area of netlists by unit")
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST, the first the reference")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = picture.read_lefs(arguments.lef)
    labels, tables = [], []
    for entry in arguments.netlists:
        if "=" not in entry:
            fail(f"{entry} is not LABEL=NETLIST")
        label, path = entry.split("=", 1)
        labels.append(label)
        tables.append(unit_areas(path, masters))

    names = [name for name, _, _ in picture.GROUPS] + [picture.NO_UNIT_NAME]
    width = max(len(name) for name in names)
    lines = ["Cell area by unit in um2 (macros aside), units as the layout picture assigns them"]
    header = f"{'unit':<{width}}" + "".join(f" {label:>12} {'cells':>7}" for label in labels)
    if len(labels) > 1:
        header += f" {'change':>9}"
    lines.append(header)
    for index, name in enumerate(names + ["total"]):
        row = f"{name:<{width}}"
        values = []
        for areas, counts in tables:
            area = sum(areas) if name == "total" else areas[index]
            count = sum(counts) if name == "total" else counts[index]
            values.append(area)
            row += f" {area:12.1f} {count:7d}"
        if len(labels) > 1:
            row += f" {values[-1] - values[0]:+9.1f}"
        lines.append(row)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
