#!/usr/bin/env python3
# Standard-cell, hold-fix and power breakdown of one level

import argparse
import csv
import fnmatch
import json
import os
import re
import statistics
import sys
import tomllib

NAME = "cell_breakdown"
AREA_TOLERANCE_UM2 = 0.01
POWER_TOLERANCE_MW = 0.001
SLACK_TOLERANCE_PS = 1.0
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Class of each instance, first rule that matches
# Names are those that the flow steps give their cells: repair_timing -hold
# (hold*), buffer_ports (input*, output*), repair_design in timing-driven
# global placement (place*) and on long wires (wire*), repair_timing -setup
# (rebuffer*, split*, clone*; the first split cell of a session has no
# number), the top's repeaters on output ports over the slew limit
# (port_slew*), the clock tree (clkbuf_*, clkload*) and the project's own
# clock and spare scripts. Synthesis names its cells _N_ or
# after the RTL register.
CLASSES = (
    "registers", "clock tree", "logic", "timing repair", "hold fix", "port buffers", "spares", "ties",
)
PHYSICAL = ("taps", "fill", "decap", "edge cells")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|memory_clock_\d|slice_clock_|clock_spur_\d|register_clock_delay_\d"
                        r"|gate_clock_delay_\d)")
REPAIR_NAME = re.compile(r"^(place|wire|load_slew|rebuffer|split|clone|port_slew)\d*$")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
SPARE_NAME = re.compile(r"^spare_g\d+_")
SYNTH_NAME = re.compile(r"^_\d+_$")
SCAN_NAME = re.compile(r"^scan_out_gate\d+$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")

# Port groups of the top, as the interfaces of the specification
INTERFACES = (
    ("s_axi_*", "s_axi_* (AXI4-Lite)"),
    ("rast_*", "rast_* (rasterizer)"),
    ("wave?_ready", "wave*_ready"),
    ("wb_*_in", "wb_*_in"),
)


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


def read_lef(paths):
    """Class and area of every master."""
    masters = {}
    for path in paths:
        current = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    current = words[1]
                    masters[current] = {"class": "", "area": None}
                elif current and words[0] == "CLASS":
                    masters[current]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif current and words[0] == "SIZE":
                    masters[current]["area"] = float(words[1]) * float(words[3])
                elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    for master, entry in masters.items():
        if entry["area"] is None:
            fail(f"LEF macro {master} has no SIZE")
    return masters


def read_def(path):
    """Instance names and masters from the COMPONENTS section."""
    instances = {}
    inside = False
    with open(need(path)) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    instances[found.group(1).replace("\\", "")] = found.group(2)
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    if len(instances) != expected:
        fail(f"{path} lists {expected} components, {len(instances)} read")
    return instances


def read_netlist(path, module):
    """Instance names and masters of one module of a Verilog netlist."""
    instances = {}
    current = None
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open(need(path)) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = pattern.match(line)
            if current == module and found and found.group(1) not in keywords:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        fail(f"{path} holds no instance of module {module}")
    return instances


def classify(name, master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if lef_class.startswith("ENDCAP") or lef_class.startswith("CORE ENDCAP"):
        return "edge cells"
    if SPARE_NAME.match(name):
        return "spares"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if HOLD_NAME.match(name):
        if not BUFFER_MASTER.match(master):
            fail(f"hold cell {name} is a {master}, not a buffer")
        return "hold fix"
    if PORT_BUFFER_NAME.match(name):
        return "port buffers"
    if CLOCK_NAME.match(name) or master.startswith("ICG"):
        if not (BUFFER_MASTER.match(master) or master.startswith("ICG")):
            fail(f"clock cell {name} is a {master}")
        return "clock tree"
    if REGISTER_MASTER.match(master):
        return "registers"
    if REPAIR_NAME.match(name):
        return "timing repair"
    if SYNTH_NAME.match(name) or SCAN_NAME.match(name):
        return "logic"
    return None


def check_figure(figures, key, path):
    if key not in figures:
        fail(f"{path} has no figure {key}")
    return figures[key]


def table(headers, rows, align=None):
    """A reStructuredText simple table."""
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(headers) - 1)

    def line(row):
        return "  ".join(f"{item:{align[index]}{widths[index]}}" for index, item in enumerate(row)).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def read_chains(path, corner):
    """Cells, drivers, loads and paths that scripts/cell_breakdown.tcl wrote."""
    chains = {"worst": None, "cells": {}, "drivers": {}, "loads": {}, "paths": {}, "sources": {}}
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "worst":
                    if fields[1] != corner:
                        fail(f"{path} is timed at {fields[1]}, {corner} expected")
                    chains["worst"] = (float(fields[2]), float(fields[3]))
                elif kind == "cell":
                    name, master, rise, fall, setup, hold = fields[1:7]
                    chains["cells"][name] = {"master": master, "delay": (float(rise) + float(fall)) / 2,
                                             "setup": float(setup), "hold": float(hold)}
                elif kind == "driver":
                    chains["drivers"].setdefault(fields[1], []).append(fields[2:5])
                elif kind == "load":
                    chains["loads"].setdefault(fields[1], []).append(fields[2:5])
                elif kind == "source":
                    chains["sources"][fields[1]] = fields[2:5]
                elif kind == "path":
                    chains["paths"][(fields[1], fields[2])] = {
                        "start": fields[3:6], "end": fields[6:9], "slack": float(fields[9]),
                        "end_setup": float(fields[10])}
                else:
                    fail(f"{path} line {number}: record {kind} not known")
            except (ValueError, IndexError):
                fail(f"{path} line {number} not parsed: {line.strip()}")
    if chains["worst"] is None or not chains["cells"]:
        fail(f"{path} holds no worst slack or no hold cell")
    return chains


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_group(name):
    port = bus(name)
    for pattern, label in INTERFACES:
        if fnmatch.fnmatchcase(port, pattern):
            return label
    return port


def end_label(pin, kind, master, macros):
    """What a path starts or ends on, in the terms of the groups."""
    if kind == "port":
        return port_group(pin)
    instance, _, terminal = pin.rpartition("/")
    if master in macros:
        return f"{master} {bus(terminal)}" if master == "fsr_slice" else "memory"
    if REGISTER_MASTER.match(master):
        if terminal == "SI":
            return "register scan input"
        if terminal in ("D", "SE"):
            return "register" if terminal == "D" else "register scan enable"
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    return f"{master} {terminal}"


def hold_groups(instances, classes, masters, fast, slow, level):
    """Chains of hold cells, each grouped by the worst hold path through its head."""
    hold = {name for name, cls in classes.items() if cls == "hold fix"}
    for session, corner in ((fast, "FF"), (slow, "SS")):
        timed = set(session["cells"])
        if timed != hold:
            fail(f"the {corner} session timed {len(timed)} hold cells, the netlist holds {len(hold)}"
                 f" (first differing: {sorted(timed ^ hold)[:3]})")
    macros = {master for master, entry in masters.items() if entry["class"].startswith("BLOCK")}

    # Link each hold cell to the hold cell that drives it
    parent = {}
    for name in hold:
        drivers = [driver for driver in fast["drivers"].get(name, []) if driver[1] == "pin"]
        for pin, kind, master in drivers:
            owner = pin.rpartition("/")[0]
            if owner in hold:
                parent[name] = owner
    children = {}
    for name, owner in parent.items():
        children.setdefault(owner, []).append(name)

    def head_of(name):
        seen = set()
        while name in parent:
            if name in seen:
                fail(f"hold cells {name} drive each other in a loop")
            seen.add(name)
            name = parent[name]
        return name

    def depth_delay(name):
        below = [depth_delay(child) for child in children.get(name, [])]
        return fast["cells"][name]["delay"] + (max(below) if below else 0.0)

    groups = {}
    for name in sorted(hold):
        head = head_of(name)
        # A chain whose hold check is dropped in this mode goes by its setup path
        path = fast["paths"].get((head, "min"))
        note = ""
        if not path:
            path = fast["paths"].get((head, "max"))
            note = " (no hold check)"
        if path:
            label = f"{end_label(*path['start'], macros)} to {end_label(*path['end'], macros)}{note}"
        elif head in fast["sources"]:
            label = f"{end_label(*fast['sources'][head], macros)} (untimed)"
        else:
            fail(f"hold chain at {head} has no path and no source")
        group = groups.setdefault(label, {"cells": [], "heads": set()})
        group["cells"].append(name)
        group["heads"].add(head)

    rows = []
    for label, group in groups.items():
        names = group["cells"]
        area = sum(masters[instances[name]]["area"] for name in names)
        mix = {}
        for name in names:
            short = instances[name].replace("_ASAP7_75t", "")
            mix[short] = mix.get(short, 0) + 1
        chain_delays = [depth_delay(head) for head in group["heads"]]
        through = min(slow["cells"][name]["setup"] for name in names)
        served = [slow["paths"][(head, "min")]["end_setup"] for head in group["heads"]
                  if (head, "min") in slow["paths"]]
        hold_left = min(fast["cells"][name]["hold"] for name in names)
        rows.append({
            "group": label, "chains": len(group["heads"]), "cells": len(names), "area": area,
            "mix": ", ".join(f"{short} {count}" for short, count in sorted(mix.items(), key=lambda item: -item[1])),
            "delay_mean": statistics.mean(chain_delays), "delay_max": max(chain_delays),
            "setup_through": through, "setup_served": min(served) if served else None, "hold_left": hold_left})
    rows.sort(key=lambda row: -row["cells"])
    say(f"{level}: {len(hold)} hold cells in {len({head_of(name) for name in hold})} chains, {len(rows)} groups")
    return rows


def slack(value):
    if value is None or abs(value) > 1e20:
        return "untimed"
    return f"{value:+.1f}"


def power_part(path, report_path, instances, classes, adders, level, lines):
    """Power of each class from the sign-off run's per-instance table."""
    need(path)
    with open(path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        missing = [column for column in POWER_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    say(f"read {len(rows)} instance powers from {path}")
    figures = json.load(open(need(report_path)))["figures"]
    reported = check_figure(figures, "power_mw", report_path)

    totals = {}
    for row in rows:
        name = row["instance"]
        if name not in classes:
            fail(f"{path}: instance {name} is not in the layout")
        if instances[name] != row["cell"]:
            fail(f"{path}: {name} is a {row['cell']}, the layout has {instances[name]}")
        try:
            values = [float(row[column]) * 1e3 for column in POWER_COLUMNS[2:]]
        except ValueError:
            fail(f"{path}: {name} has a power that is not a number")
        entry = totals.setdefault(classes[name], [0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(values):
            entry[index] += value
    if len(rows) != len(classes):
        fail(f"{path} lists {len(rows)} instances, the layout holds {len(classes)}")

    # Add the macro power that sign-off counts beside Liberty
    added = 0.0
    for master, milliwatts in adders.items():
        copies = sum(1 for name, cls in classes.items() if instances[name] == master)
        if not copies:
            fail(f"no instance of {master}, which has a power entry")
        totals.setdefault("macros", [0.0, 0.0, 0.0, 0.0])
        added += copies * milliwatts
        say(f"{copies} x {master} at {milliwatts:.4f} mW added beside Liberty")
    for entry in totals.values():
        entry.append(0.0)
    if added:
        totals["macros"][4] = added

    total = sum(entry[3] + entry[4] for entry in totals.values())
    leakage = sum(entry[2] for entry in totals.values())
    say(f"{level} power {total:.4f} mW, sign-off's power_mw {reported:.4f} mW")
    if abs(total - reported) > POWER_TOLERANCE_MW:
        fail(f"power adds up to {total:.4f} mW, sign-off reports {reported:.4f} mW")

    summary = (
        ("slices" if level == "fsr_top" else "memories", ("macros",)),
        ("clock network", ("clock tree",)),
        ("registers", ("registers",)),
        ("combinational logic", ("logic",)),
        ("hold-fix cells", ("hold fix",)),
        ("others", ("timing repair", "port buffers", "spares", "ties") + PHYSICAL),
    )
    table_rows = []
    for label, members in summary + (("total", tuple(totals)),):
        entry = [sum(totals.get(member, [0.0] * 5)[index] for member in members) for index in range(5)]
        table_rows.append([label, f"{entry[0]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.4f}", f"{entry[4]:.3f}",
                           f"{entry[3] + entry[4]:.3f}", f"{100 * (entry[3] + entry[4]) / total:.1f}"])
    lines += ["", f"Power of {level} at TT, mW ({path})", "",
              table(["class", "internal", "switching", "leakage", "added", "total", "share %"], table_rows), "",
              f"The total is {total:.4f} mW against sign-off's power_mw of {reported:.4f} mW"
              f" (difference {total - reported:+.2e} mW); {added:.3f} mW of it is macro power that"
              f" sign-off adds beside Liberty."]
    return totals


def main():
    parser = argparse.ArgumentParser(description="Standard cells, hold-fix chains and power of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, several to an option")
    parser.add_argument("--chains-ff")
    parser.add_argument("--chains-ss")
    parser.add_argument("--power", help="per-instance power table (default: the run's power/instances.tsv)")
    parser.add_argument("--power-report", help="report.json with power_mw (default: the run's)")
    parser.add_argument("--limits", help="limits file whose power.macro_mw table sign-off adds")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="MASTER=report.json: a macro counted at its own run's power_mw")
    parser.add_argument("--only-power", action="store_true")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    figures = json.load(open(need(report_path)))["figures"]
    lefs = [path for entry in args.lef for path in entry.split()]
    masters = read_lef(lefs)
    say(f"{len(masters)} masters from {len(lefs)} LEF files")

    # Read every placed instance and the signed-off netlist
    instances = read_def(os.path.join(args.signoff, "layout", "final.def"))
    netlist = read_netlist(os.path.join(args.signoff, "layout", "final.v"), args.level)
    say(f"{args.level}: {len(instances)} placed instances, {len(netlist)} in the netlist")
    for name, master in netlist.items():
        if instances.get(name) != master:
            fail(f"netlist instance {name} ({master}) is not placed as such")

    # Classify every instance
    classes = {}
    for name, master in instances.items():
        if master not in masters:
            fail(f"instance {name} has master {master}, which no LEF defines")
        cls = classify(name, master, masters[master]["class"])
        if cls is None:
            fail(f"instance {name} ({master}) fits no class")
        if name not in netlist and cls not in PHYSICAL:
            fail(f"instance {name} ({master}) is placed but not in the netlist")
        classes[name] = cls
    say(f"classified {len(classes)} instances")

    lines = [f"Breakdown of {args.level} from {args.signoff}"]
    if not args.only_power:
        counts = {}
        for name, cls in classes.items():
            entry = counts.setdefault(cls, [0, 0.0])
            entry[0] += 1
            entry[1] += masters[instances[name]]["area"]
        standard = sum(counts.get(cls, [0, 0.0])[1] for cls in CLASSES)
        cells = sum(counts.get(cls, [0, 0.0])[0] for cls in CLASSES)
        reported = check_figure(figures, "cell_area_um2", report_path)
        placed = check_figure(figures, "placed_cells", report_path)
        say(f"standard cells {cells}, {standard:.4f} um2; sign-off cell_area_um2 {reported:.4f}, placed_cells {placed}")
        if abs(standard - reported) > AREA_TOLERANCE_UM2:
            fail(f"standard-cell area {standard:.4f} um2 differs from sign-off's {reported:.4f} um2")
        if cells != placed:
            fail(f"{cells} standard cells, sign-off counts {placed}")
        rows = []
        for cls in CLASSES + PHYSICAL + ("macros",):
            count, area = counts.get(cls, [0, 0.0])
            share = f"{100 * area / standard:.1f}" if cls in CLASSES else ""
            rows.append([cls, f"{count:,}", f"{area:,.2f}", share])
        rows.insert(len(CLASSES), ["standard cells", f"{cells:,}", f"{standard:,.2f}", "100.0"])
        lines += ["", f"Cells of {args.level}", "", table(["class", "count", "area um2", "share %"], rows)]

        if not (args.chains_ff and args.chains_ss):
            fail("--chains-ff and --chains-ss are needed for the hold-fix groups")
        fast = read_chains(args.chains_ff, "FF")
        slow = read_chains(args.chains_ss, "SS")
        for corner, value, key in (("FF", fast["worst"][1], "hold_slack_func_FF_ns"),
                                   ("SS", slow["worst"][0], "setup_slack_func_SS_ns")):
            signed = check_figure(figures, key, report_path) * 1e3
            say(f"{corner} session worst {'hold' if corner == 'FF' else 'setup'} {value:.1f} ps, sign-off {signed:.1f} ps")
            if abs(value - signed) > SLACK_TOLERANCE_PS:
                fail(f"the {corner} session's worst slack {value:.1f} ps differs from sign-off's {signed:.1f} ps")
        groups = hold_groups(instances, classes, masters, fast, slow, args.level)
        rows = [[row["group"], row["chains"], row["cells"], f"{row['area']:.2f}",
                 f"{row['delay_mean']:.1f}", f"{row['delay_max']:.1f}", slack(row["hold_left"]),
                 slack(row["setup_through"]), slack(row["setup_served"]), row["mix"]] for row in groups]
        lines += ["", f"Hold-fix cells of {args.level} by the worst FF hold path through each chain", "",
                  table(["group", "chains", "cells", "area um2", "FF ps mean", "FF ps max", "FF hold",
                         "SS setup", "SS endpoint", "masters"], rows, ["<"] + [">"] * 8 + ["<"])]

    adders = {}
    if args.limits:
        with open(need(args.limits), "rb") as limits:
            adders.update(tomllib.load(limits).get("power", {}).get("macro_mw", {}))
    for entry in args.macro_report:
        master, _, path = entry.partition("=")
        adders[master] = check_figure(json.load(open(need(path)))["figures"], "power_mw", path)
    power_part(args.power or os.path.join(args.signoff, "power", "instances.tsv"),
               args.power_report or report_path, instances, classes, adders, args.level, lines)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"PASS {args.level}: written to {args.output}")


if __name__ == "__main__":
    main()
