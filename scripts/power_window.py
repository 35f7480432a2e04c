#!/usr/bin/env python3
# ============================================================================
# power_window.py : sign-off's power window against the workload trace
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ACCEPTED = re.compile(r"^bench: cycle (\d+) pair (\d+) accepted$")
RESULT = re.compile(r"^bench: cycle (\d+) result of pair (\d+) valid$")
PAIRS = 64


def fail(message):
    sys.exit(f"power_window: FAIL {message}")


# ----------------------------------------------------------------------------
# File list of the workload run
# ----------------------------------------------------------------------------

def files(arguments):
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]["files"]
    macros = Path(bench[0]).parent / "macros"
    models = [str(macros / f"{name}.sv") for name in design["macros"]]
    for path in design["files"] + models + bench:
        if not Path(path).is_file():
            fail(f"{arguments.design}: no file {path}")
    print("\n".join(arguments.models + design["files"] + models + bench))


# ----------------------------------------------------------------------------
# Window check
# ----------------------------------------------------------------------------

def check(arguments):
    lines = Path(arguments.log).read_text().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"{arguments.log}: the workload run did not end with BENCH PASS")
    accepted = {}
    results = {}
    for line in lines:
        if match := ACCEPTED.match(line):
            accepted.setdefault(int(match[2]), int(match[1]))
        elif match := RESULT.match(line):
            results[int(match[2])] = int(match[1])
    if len(accepted) != PAIRS or len(results) != PAIRS:
        fail(f"{arguments.log}: {len(accepted)} pairs accepted and {len(results)} results traced, "
             f"expected {PAIRS} of each")
    first_ns = min(accepted.values()) * arguments.period_ns
    last_ns = max(results.values()) * arguments.period_ns

    if arguments.window:
        from_ns, to_ns = arguments.window
    else:
        power = tomllib.loads(Path(arguments.config).read_text()).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            fail(f"{arguments.config}: [power] has no from_ns and to_ns")
        from_ns, to_ns = float(power["from_ns"]), float(power["to_ns"])

    name = Path(arguments.config).stem if arguments.config else "window"
    print(f"{name}: pairs from {first_ns:.1f} ns to {last_ns:.1f} ns, window {from_ns:g} to {to_ns:g} ns")
    if from_ns < first_ns:
        fail(f"{name}: the window starts {first_ns - from_ns:.1f} ns before the first pair")
    if to_ns > last_ns:
        fail(f"{name}: the window ends {to_ns - last_ns:.1f} ns after the last result")
    if to_ns - from_ns < arguments.cover * (last_ns - first_ns):
        fail(f"{name}: the window covers {(to_ns - from_ns) / (last_ns - first_ns):.1%} of the pairs' span, "
             f"less than {arguments.cover:.0%}")
    print(f"{name}: window pass")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("files")
    listing.add_argument("--design", required=True)
    listing.add_argument("--models", nargs="*", default=[])
    window = commands.add_parser("check")
    window.add_argument("log")
    window.add_argument("--period-ns", type=float, required=True)
    window.add_argument("--config")
    window.add_argument("--window", type=float, nargs=2, metavar=("FROM_NS", "TO_NS"))
    window.add_argument("--cover", type=float, default=0.99)
    arguments = parser.parse_args()
    if arguments.command == "files":
        files(arguments)
    else:
        if not arguments.config and not arguments.window:
            fail("check needs --config or --window")
        check(arguments)


if __name__ == "__main__":
    main()
