#!/usr/bin/env python3
# ============================================================================
# eco_area.py : cells and area that an ECO adds and removes
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")

# Kinds of added cell by name, first match wins
KINDS = [
    ("spare cells",        re.compile(r"^spare_")),
    ("patched logic",      re.compile(r"^eco_(cell|tie)_")),
    ("new registers",      re.compile(r"^u_")),
    ("repair buffers",     re.compile(r".")),
]


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def components(path):
    cells = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        raise SystemExit(f"eco_area: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells and area that an ECO adds and removes.")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO, before or after routing")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budget", type=float, required=True, help="net area budget in um2")
    arguments = parser.parse_args()

    areas = lef_areas(arguments.lef)
    start = components(arguments.start)
    final = components(arguments.final)
    missing = sorted({master for master in list(start.values()) + list(final.values()) if master not in areas})
    if missing:
        raise SystemExit(f"eco_area: no LEF size for {missing[:5]}")

    added = defaultdict(lambda: [0, 0.0])
    for name, master in final.items():
        if name in start or FILL.match(master):
            continue
        kind = next(kind for kind, pattern in KINDS if pattern.search(name))
        added[kind][0] += 1
        added[kind][1] += areas[master]
    removed = [0, 0.0]
    for name, master in start.items():
        if name not in final and not FILL.match(master):
            removed[0] += 1
            removed[1] += areas[master]
    resized = [0, 0.0]
    for name, master in final.items():
        if name in start and start[name] != master and not FILL.match(master) and not FILL.match(start[name]):
            resized[0] += 1
            resized[1] += areas[master] - areas[start[name]]

    print(f"{'cells':24s} {'count':>6s} {'area um2':>9s}")
    total = [0, 0.0]
    for kind, _ in KINDS:
        count, area = added[kind]
        total[0] += count
        total[1] += area
        print(f"{'added ' + kind:24s} {count:6d} {area:9.2f}")
    print(f"{'added in all':24s} {total[0]:6d} {total[1]:9.2f}")
    print(f"{'removed':24s} {removed[0]:6d} {-removed[1]:9.2f}")
    print(f"{'resized':24s} {resized[0]:6d} {resized[1]:9.2f}")
    net = total[1] - removed[1] + resized[1]
    print(f"{'net change':24s} {'':6s} {net:9.2f}   budget {arguments.budget:.1f}")
    if net > arguments.budget:
        print(f"eco_area: FAIL: the ECO adds {net:.2f} um2, over the budget of {arguments.budget:.1f} um2")
        return 1
    print("eco_area: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
