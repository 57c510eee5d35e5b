#!/usr/bin/env python3
"""Slice port budgets, flat slack, and the split of the flat slack at the budget.

For each port group of the slice constraints (scripts/budget_derive.py),
mode and side (setup, hold), the table gives:
  - the budget before and after the rebudget, in ps;
  - the worst flat slack in each instance (scripts/flat_timing.tcl's
    CORNER_MODE.ports), over the SS and FF corners and the group's bits;
  - the slice's worst slack against its budget, timed alone on its final
    netlist and parasitics (scripts/port_slack.tcl);
  - the top's worst slack against its side of the budget at that slice pin
    in each instance: the budget against the outside time that flat timing
    gives there (CORNER_MODE.times), on the same netlists and parasitics.
It fails when a flat slack is negative or a port has no timed path, and
when any input is missing or unreadable.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import budget_derive as rule  # noqa: E402

NAME = "budget_table"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
ORDER = ["u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se"]
# The functional mode holds scan_en at 0, and each scan_out is its chain's
# last flop gated by scan_en, so both are constant there.
IDLE = {("func", "scan_en"), ("func", "scan_out")}
FLAT_ROW = re.compile(r"^(\S+) (func|shift) (\S+) ([A-Za-z_]\w*)(?:\[(\d+)\])? (input|output) (\S+) (\S+)$")
SLICE_ROW = re.compile(r"^(\S+) (func|shift) ([A-Za-z_]\w*)(?:\[(\d+)\])? (input|output) (\S+) (\S+) (\S+) (\S+)$")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def number(text, where):
    if text in ("untimed", "-"):
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")
    return None if abs(value) > 1e20 else value


def lower(old, new):
    if new is None:
        return old
    return new if old is None else min(old, new)


def show(value):
    return "untimed" if value is None else f"{value:.0f}"


def rows_of(path, pattern, corner, mode):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parsed = pattern.match(line)
            if not parsed:
                fail(f"{path}:{line_number}: can't read '{line}'")
            if parsed.group(1) != corner or parsed.group(2) != mode:
                fail(f"{path}:{line_number}: row of {parsed.group(1)} {parsed.group(2)} in the {corner} {mode} file")
            rows.append((f"{path}:{line_number}", parsed.groups()))
    if not rows:
        fail(f"{path} holds no port")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ports", required=True, help="folder with flat_timing.tcl's CORNER_MODE.ports and .times")
    parser.add_argument("--slice-ports", required=True, help="folder with port_slack.tcl's CORNER_MODE.ports")
    parser.add_argument("--budgets", required=True, help="the port times table that the budgets come from")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--source", required=True, help="what the sessions timed, for the table's introduction")
    args = parser.parse_args()

    results = rule.derive(rule.read_table(args.budgets))
    groups = {(group[0], group[1]): (group, budgets) for group, budgets, _, _, _ in results}
    port_group = {}
    for group, _, _, _, _ in results:
        for port in group[3]:
            port_group[(group[0], port)] = group[1]

    flat = {}       # (mode, instance, port, side) -> worst flat slack
    top = {}        # (mode, instance, group, side) -> worst top slack against the budget
    alone = {}      # (mode, port, side) -> worst slice slack alone
    drives = {}     # (corner, mode, pin) -> (max, min)
    instances = None
    for mode in MODES:
        for corner in CORNERS:
            for where, fields in rows_of(os.path.join(args.slice_ports, f"{corner}_{mode}.ports"),
                                         SLICE_ROW, corner, mode):
                _, _, port, bit, direction, setup, hold, drive_max, drive_min = fields
                if (mode, port) not in port_group:
                    fail(f"{where}: port {port} is in no budget group")
                pin = port if bit is None else f"{port}[{bit}]"
                alone[(mode, port, "setup")] = lower(alone.get((mode, port, "setup")), number(setup, where))
                alone[(mode, port, "hold")] = lower(alone.get((mode, port, "hold")), number(hold, where))
                if direction == "input":
                    drives[(corner, mode, pin)] = (number(drive_max, where), number(drive_min, where))

            found = set()
            for where, fields in rows_of(os.path.join(args.ports, f"{corner}_{mode}.ports"), FLAT_ROW, corner, mode):
                _, _, instance, port, bit, direction, setup, hold = fields
                if (mode, port) not in port_group:
                    fail(f"{where}: port {port} is in no budget group")
                found.add(instance)
                for side, text in (("setup", setup), ("hold", hold)):
                    key = (mode, instance, port, side)
                    flat.setdefault(key, None)
                    flat[key] = lower(flat[key], number(text, where))
            if instances is None:
                instances = sorted(found)
            elif sorted(found) != instances:
                fail(f"{corner} {mode} covers {', '.join(sorted(found))}, the others {', '.join(instances)}")

            times = os.path.join(args.ports, f"{corner}_{mode}.times")
            if not os.path.isfile(times):
                fail(f"{times} not found")
            count = 0
            with open(times) as source:
                for line_number, line in enumerate(source, 1):
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.split()
                    where = f"{times}:{line_number}"
                    if len(fields) != 9 or fields[0] != corner or fields[1] != mode:
                        fail(f"{where}: can't read '{line.strip()}'")
                    _, _, instance, pin, direction, side, _, arrival, required = fields
                    port = rule.port_name(pin)
                    if (mode, port) not in port_group:
                        fail(f"{where}: port {port} is in no budget group")
                    count += 1
                    arrival, required = number(arrival, where), number(required, where)
                    if arrival is None:
                        continue
                    group, budgets = groups[(mode, port_group[(mode, port)])]
                    if direction == "input":
                        drive = drives.get((corner, mode, pin))
                        if drive is None or drive[0 if side == "max" else 1] is None:
                            fail(f"{where}: {pin} has no modelled drive at {corner} {mode}")
                        outside = arrival - drive[0 if side == "max" else 1]
                    elif side == "max":
                        outside = rule.PERIOD[mode] - rule.SETUP_UNCERTAINTY - required
                    else:
                        outside = rule.HOLD_UNCERTAINTY - required
                    if side == "max":
                        slack, name = budgets["max"] - outside, "setup"
                    else:
                        slack, name = outside - budgets["min"], "hold"
                    key = (mode, instance, group[1], name)
                    top[key] = lower(top.get(key), slack)
            if not count:
                fail(f"{times} holds no pin")
            say(f"{corner} {mode}: flat slack, pin times and the slice alone read for {len(instances)} instances")

    # Every port in every instance needs a timed path, and no flat slack
    # may be negative
    misses = []
    for mode in MODES:
        for instance in instances:
            for (group_mode, port), _ in sorted(port_group.items()):
                if group_mode != mode:
                    continue
                if (mode, instance, port, "setup") not in flat:
                    fail(f"{instance}/{port} is missing in {mode} mode")
                values = [flat[(mode, instance, port, side)] for side in ("setup", "hold")]
                if (mode, port) not in IDLE and values == [None, None]:
                    misses.append(f"{mode} {instance}/{port} has no timed path")
                for side, value in zip(("setup", "hold"), values):
                    if value is not None and value < 0:
                        misses.append(f"{mode} {side} {instance}/{port} {value:.1f} ps")

    # Write the table
    columns = [i for i in ORDER if i in instances] + [i for i in instances if i not in ORDER]
    short = [column.replace("u_slice_", "") for column in columns]
    lines = [
        ".. Generated by scripts/budget_table.py from the sessions of scripts/flat_timing.tcl and",
        "   scripts/port_slack.tcl and the budgets of scripts/budget_derive.py.",
        "",
        "Slice port budgets and flat slack",
        "=================================",
        "",
        f"The slacks come from {args.source}. Times are in ps, each the worst over the SS and FF corners "
        "and over the group's bits. Budgets are the outside delays of the slice constraint set before and "
        "after the rebudget (setup rows: -max, hold rows: -min). Flat: the slack across both levels in each "
        "instance. Slice: the slice alone against its budgets, on its final netlist and parasitics. Top: the "
        "budget against what flat timing gives outside the slice at that pin, in each instance; for an input "
        "less the slice's modelled driver, as the budget counts. The flat slack is about the sum of the "
        "slice's and the top's, where the same bit sets both.",
        "",
    ]
    for mode in MODES:
        lines += [f".. list-table:: {mode} mode", "   :header-rows: 1", "",
                  "   * - Ports", "     - Side", "     - Before", "     - After"]
        lines += [f"     - Flat {name}" for name in short]
        lines += ["     - Slice"]
        lines += [f"     - Top {name}" for name in short]
        for group, budgets, _, _, _ in results:
            if group[0] != mode:
                continue
            ports = group[3]
            label = ", ".join(f"``{port}``" for port in ports)
            for index, side in enumerate(("setup", "hold")):
                key = "max" if side == "setup" else "min"
                lines += [f"   * - {label}", f"     - {side}", f"     - {group[5][index]}", f"     - {budgets[key]}"]
                for instance in columns:
                    worst = None
                    for port in ports:
                        worst = lower(worst, flat.get((mode, instance, port, side)))
                    lines.append(f"     - {show(worst)}")
                worst = None
                for port in ports:
                    worst = lower(worst, alone.get((mode, port, side)))
                lines.append(f"     - {show(worst)}")
                for instance in columns:
                    lines.append(f"     - {show(top.get((mode, instance, group[1], side)))}")
        lines.append("")
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.output}")

    if misses:
        for miss in misses[:20]:
            say(f"miss: {miss}")
        fail(f"{len(misses)} slice ports with negative flat slack or no timed path")
    say(f"PASS {len(port_group) // 2} ports in {len(instances)} instances, no negative flat slack")


if __name__ == "__main__":
    main()
