#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

NAME = "scan_shift"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
SPARE_ENABLE = re.compile(r"\.SE\(spare_g\d+_low\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_modules(paths):
    """Instances and ports of every module in the netlists."""
    modules = {}
    spare = None
    for path in paths:
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        current = None
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    current = line.split()[1].split("(")[0]
                    modules[current] = {"instances": {}, "ports": [], "empty": {}, "spares": 0}
                    spare = None
                    continue
                if current is None:
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                port = PORT.match(line)
                if port:
                    width = None if port.group(2) is None else (int(port.group(3)), int(port.group(4)))
                    modules[current]["ports"].append((port.group(1), port.group(5), width))
                    continue
                # A spare flop whose scan enable is on its group's tie net is
                # off the chains, and is counted apart from the scan flops
                if spare is not None:
                    enable = SPARE_ENABLE.search(line)
                    if enable:
                        module = modules[current]
                        module["instances"][spare] -= 1
                        module["spares"] += 1
                    if enable or ");" in line:
                        spare = None
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    master = found.group(1)
                    module = modules[current]
                    module["instances"][master] = module["instances"].get(master, 0) + 1
                    if master.startswith("SDF") and found.group(2).startswith("spare_g"):
                        spare = master
                        enable = SPARE_ENABLE.search(found.group(3))
                        if enable:
                            module["instances"][spare] -= 1
                            module["spares"] += 1
                            spare = None
                    empty = found.group(3).strip() == ");"
                    module["empty"][master] = module["empty"].get(master, True) and empty
    if not modules:
        fail("no module found in the netlists")
    return modules


def run(command, log, seconds, cwd=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan_in/scan_out bits 0 to N-1")
    parser.add_argument("--group", action="append", default=[],
                        help="MODULE:FIRST:COUNT, the chains that hold every scan flop of one copy of MODULE")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty files, separated by spaces")
    parser.add_argument("--cycles", type=int, default=1200)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Read the netlists
    say(f"reading {', '.join(args.netlist)}")
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"the netlists hold no module {args.top}")
    for model in args.model:
        if not os.path.isfile(model):
            fail(f"model {model} not found")

    # Build cell models from the kit's Liberty
    # read_liberty leaves out the clock gates, whose statetable it can't
    # map.
    libraries = args.liberty.split()
    if not libraries:
        fail("no Liberty file given")
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} not found")
    cells = os.path.join(work, "cells.v")
    say(f"building cell models from {len(libraries)} Liberty files into {cells}")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), 600)
    defined = set()
    for path in [cells] + args.model + args.netlist:
        with open(path) as source:
            defined.update(re.findall(r"^module\s+([A-Za-z_][\w$]*)", source.read(), re.M))

    # Model what the Liberty leaves out
    # Every clock gate master gets a copy of the own ICGx1 model.
    gate_model = os.path.join(ROOT, "tests/cases/cells/ICGx1_ASAP7_75t_R.v")
    if not os.path.isfile(gate_model):
        fail(f"{gate_model} not found")
    with open(gate_model) as source:
        gate = source.read()
    extra = []
    used = {}
    for module in modules.values():
        for master, count in module["instances"].items():
            used[master] = used.get(master, True) and module["empty"][master]
    for master, empty in sorted(used.items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(gate.replace("ICGx1_ASAP7_75t_R", master))
        elif empty:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for {master}")
    own_cells = os.path.join(work, "own_cells.v")
    with open(own_cells, "w") as output:
        output.write("\n".join(extra))
    say(f"{len(extra)} cells modelled here: clock gates and cells without pins")

    # Count scan flops of each module
    scan_flops = {name: sum(count for master, count in module["instances"].items() if master.startswith("SDF"))
                  for name, module in modules.items()}
    for name in sorted(scan_flops):
        if scan_flops[name]:
            say(f"{name} holds {scan_flops[name]} scan flops")
        if modules[name]["spares"]:
            say(f"{name} holds {modules[name]['spares']} spare flops, off the chains with their inputs tied")

    # Write the pattern
    ports = modules[args.top]["ports"]
    names = {name: (direction, width) for direction, name, width in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{args.top} has no port {needed}")
    chain_width = names["scan_in"][1]
    if chain_width is None or chain_width[0] + 1 < args.chains:
        fail(f"scan_in of {args.top} has fewer than {args.chains} bits")
    generator = random.Random(args.seed)
    shifted_in = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(args.cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as output:
        for row in shifted_in:
            output.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Write the testbench
    # Every other input is held low. The reset ports stay high, so the
    # synchronizers' asynchronous pins are quiet while the chains shift.
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "s_axi_aresetn": "1'b1"}
    connections = []
    for direction, name, width in ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, chr(39) + '0')})")
    top_bits = chain_width[0] + 1
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write(f"""// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{top_bits - 1}:0] scan_in = '0;
  wire [{top_bits - 1}:0] scan_out;
  reg [{args.chains - 1}:0] pattern [0:{args.cycles - 1}];
  integer cycle;
  integer trace;

  {args.top} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  initial begin
    $readmemb("{work}/pattern.txt", pattern);
    trace = $fopen("{work}/shifted_out.txt", "w");
    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(trace, "%b\\n", scan_out[{args.chains - 1}:0]);
      scan_in[{args.chains - 1}:0] = pattern[cycle];
    end
    $fclose(trace);
    $display("scan_shift_tb: done after %0d cycles", {args.cycles});
    $finish;
  end
endmodule
""")

    # Compile with Verilator
    say(f"compiling {args.top} with Verilator ({args.threads} jobs)")
    started = time.time()
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-O1", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-j", str(args.threads),
               bench, cells, own_cells] + args.model + args.netlist
    run(command, os.path.join(work, "verilator.log"), 3600)
    say(f"compiled in {time.time() - started:.0f} s")

    # Shift the pattern
    say(f"shifting {args.cycles} cycles with scan_en and test_mode high")
    trace = os.path.join(work, "shifted_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+seed+" + str(args.seed)],
        os.path.join(work, "simulation.log"), 1800)
    if not os.path.isfile(trace):
        fail(f"the simulation wrote no {trace}")
    with open(trace) as source:
        rows = [line.strip() for line in source if line.strip()]
    if len(rows) != args.cycles or any(len(row) != args.chains or set(row) - {"0", "1"} for row in rows):
        fail(f"{trace} does not hold {args.cycles} rows of {args.chains} bits")
    shifted_out = [[int(bit) for bit in reversed(row)] for row in rows]

    # Find each chain's length
    # scan_in sampled before edge t leaves scan_out L samples later, and
    # each SDFH stage inverts, so the bit comes out inverted when L is odd.
    window = 200
    lengths = {}
    failures = 0
    for chain in range(args.chains):
        found = []
        for length in range(1, args.cycles - window):
            for parity in (length & 1, 1 - (length & 1)):
                if all(shifted_out[t][chain] == shifted_in[t - length][chain] ^ parity
                       for t in range(length, args.cycles)):
                    found.append((length, parity))
        exact = [length for length, parity in found if parity == (length & 1)]
        if len(exact) == 1 and len(found) == 1:
            lengths[chain] = exact[0]
            say(f"chain {chain:2d}: scan_in[{chain}] to scan_out[{chain}], {exact[0]} flops, "
                f"pattern {'inverted' if exact[0] & 1 else 'true'} after {exact[0]} shifts, ok")
        elif found:
            length, parity = found[0]
            say(f"chain {chain:2d}: FAIL pattern seen after {length} shifts with "
                f"{'inversion' if parity else 'no inversion'}, which {length} SDFH stages can't give")
            failures += 1
        else:
            say(f"chain {chain:2d}: FAIL no length up to {args.cycles - window - 1} gives the pattern back")
            failures += 1

    # Account for every scan flop
    for group in args.group:
        try:
            module, first, count = group.split(":")
            first, count = int(first), int(count)
        except ValueError:
            fail(f"group {group} is not MODULE:FIRST:COUNT")
        if module not in scan_flops:
            fail(f"group {group} names a module that the netlists lack")
        chains = range(first, first + count)
        if any(chain not in lengths for chain in chains):
            say(f"FAIL chains {first} to {first + count - 1} of {module}: not every chain shifts")
            failures += 1
            continue
        total = sum(lengths[chain] for chain in chains)
        if total == scan_flops[module]:
            say(f"chains {first} to {first + count - 1} hold all {total} scan flops of {module}, ok")
        else:
            say(f"FAIL chains {first} to {first + count - 1} hold {total} flops, {module} has {scan_flops[module]}")
            failures += 1

    if failures:
        fail(f"{failures} findings")
    say(f"PASS {args.chains} chains of {args.top}")


if __name__ == "__main__":
    main()
