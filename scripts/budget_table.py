#!/usr/bin/env python3
# Slice budget and flat slack table

import argparse
import os
import re
import sys

NAME = "budget_table"

# Slice port budgets in func mode, outside delays in ns
# The first set is the one derived from the floorplan, the second the one
# set after the first top placement.
PORTS = [
    ("rst_n", "input", 0.70, 0.70),
    ("scan_en", "input", 0.50, 0.70),
    ("scan_in", "input", 0.50, 0.70),
    ("scan_out", "output", 0.50, 0.70),
    ("quad_valid", "input", 0.70, 0.70),
    ("quad_ready", "output", 0.70, 0.70),
    ("quad_data", "input", 0.70, 0.70),
    ("quad_last", "input", 0.70, 0.70),
    ("cfg_wave_beats", "input", 0.70, 0.70),
    ("event_quad", "output", 0.60, 0.80),
    ("event_fragments", "output", 0.60, 0.80),
    ("event_wave", "output", 0.60, 0.80),
    ("event_bin", "output", 0.60, 0.80),
    ("event_bin_full", "output", 0.60, 0.80),
    ("wave_valid", "output", 0.47, 0.55),
    ("wave_ready", "input", 0.47, 0.55),
    ("wave_data", "output", 0.47, 0.55),
    ("wave_bin", "output", 0.47, 0.55),
    ("wave_last", "output", 0.47, 0.55),
    ("wave_bin_last", "output", 0.47, 0.55),
    ("wb_in", "input", 0.60, 0.65),
    ("wb_out", "output", 0.60, 0.65),
]
SHIFT_BUDGET = 3.0
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
IDLE = {("func", "scan_en"), ("func", "scan_out")}
ROW = re.compile(r"^(\S+) (func|shift) (\S+) ([A-Za-z_]\w*)(?:\[(\d+)\])? (input|output) (\S+) (\S+)$")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def number(text, path, line_number):
    if text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: slack {text} is not a number")
    return None if abs(value) > 1e20 else value


def budget(value):
    return "none" if value is None else f"{value:.2f}"


def slack(value):
    return "untimed" if value is None else f"{value:.0f}"


def worst(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def main():
    parser = argparse.ArgumentParser(description="Write the slice port table of budgets and worst flat slack.")
    parser.add_argument("--ports", required=True, help="folder with CORNER_MODE.ports from flat_timing.tcl")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--source", required=True, help="what the sessions timed, for the table's introduction")
    args = parser.parse_args()

    # Read every session
    known = {name: direction for name, direction, _, _ in PORTS}
    slacks = {}
    instances = None
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.ports, f"{corner}_{mode}.ports")
            if not os.path.isfile(path):
                fail(f"{path} not found")
            found = set()
            rows = 0
            with open(path) as source:
                for line_number, line in enumerate(source, 1):
                    line = line.strip()
                    if not line or line.startswith("#"):
                        continue
                    parsed = ROW.match(line)
                    if not parsed:
                        fail(f"{path}:{line_number}: can't read '{line}'")
                    row_corner, row_mode, instance, port, bit, direction, setup, hold = parsed.groups()
                    if (row_corner, row_mode) != (corner, mode):
                        fail(f"{path}:{line_number}: row of {row_corner} {row_mode} in the {corner} {mode} file")
                    if port not in known:
                        fail(f"{path}:{line_number}: port {port} has no budget entry")
                    if known[port] != direction:
                        fail(f"{path}:{line_number}: {port} is an {direction}, {known[port]} expected")
                    found.add(instance)
                    key = (mode, instance, port)
                    slacks.setdefault(key, {"setup": [], "hold": []})
                    slacks[key]["setup"].append(number(setup, path, line_number))
                    slacks[key]["hold"].append(number(hold, path, line_number))
                    rows += 1
            if rows == 0:
                fail(f"{path} holds no port")
            if instances is None:
                instances = sorted(found)
            elif sorted(found) != instances:
                fail(f"{path} covers {', '.join(sorted(found))}, the others {', '.join(instances)}")
            say(f"{path}: {rows} port bits of {len(found)} instances")

    # Check every port in every instance
    # The functional mode holds scan_en at 0, and each scan_out is its
    # chain's last flop gated by scan_en, so both are constant there. Every
    # other port needs a timed path in both modes.
    misses = []
    for mode in MODES:
        for instance in instances:
            for name, _, _, _ in PORTS:
                if (mode, instance, name) not in slacks:
                    fail(f"{instance}/{name} is missing in {mode} mode")
                sides = slacks[(mode, instance, name)]
                if (mode, name) not in IDLE and worst(sides["setup"]) is None and worst(sides["hold"]) is None:
                    misses.append(f"{mode} {instance}/{name} has no timed path")
                for side in ("setup", "hold"):
                    value = worst(slacks[(mode, instance, name)][side])
                    if value is not None and value < 0:
                        misses.append(f"{mode} {side} {instance}/{name} {value:.1f} ps")

    # Write the table
    order = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
    columns = [instance for instance in order if instance in instances] + \
              [instance for instance in instances if instance not in order]
    short = [column.replace("u_slice_", "") for column in columns]
    lines = [
        ".. Generated by scripts/budget_table.py from the flat timing sessions of scripts/flat_timing.tcl.",
        "",
        "Slice port budgets and flat slack",
        "=================================",
        "",
        f"The slacks come from {args.source}. Each is the worst over the SS and FF corners and over the bits "
        "of the port, in ps. Budgets are the outside delays of the slice constraint set in ns, before and "
        f"after the rebudget. In shift mode every port has {SHIFT_BUDGET:.1f} ns in both sets.",
        "",
    ]
    for mode in MODES:
        lines += [
            f".. list-table:: {mode} mode",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Direction",
            "     - Budget before",
            "     - Budget after",
        ]
        lines += [f"     - Setup {name}" for name in short]
        lines += [f"     - Hold {name}" for name in short]
        for name, direction, before, after in PORTS:
            if mode == "shift":
                before = after = SHIFT_BUDGET
            lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {budget(before)}", f"     - {budget(after)}"]
            for side in ("setup", "hold"):
                for instance in columns:
                    lines.append(f"     - {slack(worst(slacks[(mode, instance, name)][side]))}")
        lines.append("")
    untimed = sorted({f"{mode} {name}" for (mode, instance, name), sides in slacks.items()
                      if None in sides["setup"] or None in sides["hold"]})
    if untimed:
        lines += ["Some bits of these ports have no timed path: " + ", ".join(untimed) + ".", ""]
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.output}")

    if misses:
        for miss in misses[:20]:
            say(f"miss: {miss}")
        fail(f"{len(misses)} slice ports with negative flat slack or no timed path")
    say(f"PASS {len(PORTS)} ports in {len(instances)} instances, no negative slack")


if __name__ == "__main__":
    main()
