#!/usr/bin/env python3
# Reset unknown-state check

import argparse
import json
import os
import re
import subprocess
import sys

NAME = "reset_xcheck"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


def run(command, log, seconds):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", source.read(), re.M))
    return names


def used_masters(paths):
    """Masters of every instance, with whether each is always left unconnected."""
    used = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    empty = found.group(3).strip() == ");"
                    used[found.group(1)] = used.get(found.group(1), True) and empty
    return used


def cell_models():
    return [os.path.join(ROOT, "tests/cases/cells", name)
            for name in ("ICGx1_ASAP7_75t_R.v", "DFFASRHQNx1_ASAP7_75t_R.v")]


def netlist_sources(netlist_paths, liberty, models, work):
    """Netlists with cell models from the kit's Liberty."""
    # Build cell models from the kit's Liberty
    # read_liberty leaves out the clock gates, so every gate master gets
    # a copy of the own ICGx1 model under its name.
    netlists = [need(path) for path in netlist_paths]
    libraries = [need(path) for path in liberty.split()]
    if not libraries:
        fail("netlist runs need --liberty")
    cells = os.path.join(work, "cells.v")
    say(f"building cell models from {len(libraries)} Liberty files into {cells}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
         f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 600)
    defined = defined_modules([cells] + models + netlists)
    with open(cell_models()[0]) as source:
        gate = source.read()
    extra = []
    for master, empty in sorted(used_masters(netlists).items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(gate.replace("ICGx1_ASAP7_75t_R", master))
        elif empty:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for {master}")
    generated = os.path.join(work, "own_cells.v")
    with open(generated, "w") as output:
        output.write("\n".join(extra))
    say(f"{len(extra)} cells modelled here: clock gates and cells without pins")
    return [cells, generated] + models + netlists


def rtl_sources(design_path, models, work, rtl=None):
    """Yosys's elaboration of a design's RTL, with the macro and cell models."""
    # Elaborate the RTL with Yosys
    # Icarus can't index packed arrays with a loop variable, which the
    # RTL does, so it simulates Yosys's elaboration of the RTL instead.
    with open(need(design_path)) as source:
        design = json.load(source)
    files = []
    for path in design["files"]:
        if rtl and path.startswith("rtl/"):
            files.append(need(os.path.join(os.path.abspath(rtl), path[len("rtl/"):])))
        else:
            files.append(need(os.path.join(ROOT, path)))
    top = design["top"]
    elaborated = os.path.join(work, f"{top}_rtl.v")
    say(f"elaborating {len(files)} RTL files of {top} with Yosys")
    blackboxes = " ".join(cell_models() + models)
    script = (f"read_verilog -lib {blackboxes}; read_slang {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 600)
    return [elaborated] + models + cell_models()


def simulate(bench, top, sources, work, seed, label):
    """Compile and run a testbench, which must print NAME: PASS and no FAIL."""
    # Compile and run the testbench
    say(f"compiling the {label} testbench with Icarus")
    compiled = os.path.join(work, f"{NAME}.vvp")
    run(["iverilog", "-g2012", "-I", os.path.dirname(os.path.abspath(bench)), "-o", compiled, "-s", top, bench] + sources,
        os.path.join(work, "iverilog.log"), 1800)
    log = os.path.join(work, "simulation.log")
    say(f"simulating, log in {log}")
    run(["vvp", "-n", compiled, f"+seed={seed}"], log, 3600)
    with open(log) as source:
        lines = [line.rstrip() for line in source]
    for line in lines:
        if line.startswith(f"{NAME}:"):
            print(line, flush=True)
    if not any(line.startswith(f"{NAME}: PASS") for line in lines):
        fail(f"{label}: the testbench gave no PASS")
    if any("FAIL" in line for line in lines):
        fail(f"{label}: the testbench reported a failure")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top's control outputs.")
    parser.add_argument("--design", help="design JSON whose RTL files are simulated")
    parser.add_argument("--netlist", action="append", default=[], help="final netlists, simulated in place of RTL")
    parser.add_argument("--liberty", default="", help="the kit's Liberty files for netlist cells, separated by spaces")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--bench", default=os.path.join(ROOT, "scripts/reset_xcheck.sv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    models = [need(path) for path in args.model]
    need(args.bench)
    if args.netlist:
        sources = netlist_sources(args.netlist, args.liberty, models, work)
        label = "netlist"
    elif args.design:
        sources = rtl_sources(args.design, models, work)
        label = "RTL"
    else:
        fail("give --design or --netlist")
    simulate(args.bench, "reset_xcheck_tb", sources, work, args.seed, label)


if __name__ == "__main__":
    main()
