#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import re
import sys

NAME = "vt_share"
LIMIT_PCT = 32.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def count(paths):
    """Cells of each flavour, and child instances, for every module."""
    modules = {}
    current = None
    for path in paths:
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    current = line.split()[1].split("(")[0]
                    modules[current] = {"SL": 0, "L": 0, "R": 0, "physical": 0, "children": {}}
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                found = INSTANCE.match(line)
                if current is None or not found or found.group(1) in KEYWORDS:
                    continue
                master = found.group(1)
                module = modules[current]
                flavour = FLAVOUR.search(master)
                if master.startswith(PHYSICAL):
                    module["physical"] += 1
                elif flavour:
                    module[flavour.group(1)] += 1
                else:
                    module["children"][master] = module["children"].get(master, 0) + 1
    return modules


def share(counts):
    cells = counts["SL"] + counts["L"] + counts["R"]
    if cells == 0:
        fail("a level holds no standard cell")
    return cells, 100.0 * counts["SL"] / cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and flat.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="fsr_top")
    parser.add_argument("--block", default="fsr_slice")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    say(f"reading {', '.join(args.netlist)}")
    modules = count(args.netlist)
    for name in (args.top, args.block):
        if name not in modules:
            fail(f"the netlists hold no module {name}")
    copies = modules[args.top]["children"].get(args.block, 0)
    if copies != args.copies:
        fail(f"{args.top} holds {copies} copies of {args.block}, {args.copies} expected")

    # Add the copies to the top's own cells
    # Tap, filler and decap cells are left out, since they carry no logic
    # and would dilute the share.
    flat = {key: modules[args.top][key] + copies * modules[args.block][key] for key in ("SL", "L", "R", "physical")}
    levels = [(args.block, modules[args.block]), (f"{args.top} own", modules[args.top]),
              (f"{args.top} flat", flat)]
    misses = 0
    say(f"{'level':<14} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>10}")
    for name, counts in levels:
        cells, percent = share(counts)
        verdict = "ok" if percent <= LIMIT_PCT else "FAIL"
        say(f"{name:<14} {cells:>8} {counts['SL']:>7} {counts['L']:>7} {counts['R']:>7} {percent:>9.1f}% {verdict}")
        if percent > LIMIT_PCT:
            misses += 1
    say(f"{flat['physical']} tap, filler and decap cells left out of the flat count")
    if misses:
        fail(f"{misses} levels above {LIMIT_PCT:.0f}% SLVT")
    say(f"PASS every level at or below {LIMIT_PCT:.0f}% SLVT")


if __name__ == "__main__":
    main()
