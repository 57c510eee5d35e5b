#!/usr/bin/env python3
# Rasterizer ready rule check

import argparse
import os

import reset_xcheck as runner

runner.NAME = "ready_rule"


def main():
    parser = argparse.ArgumentParser(description="Cycle-by-cycle check of rast_ready against the front end's rule.")
    parser.add_argument("--design", required=True, help="design JSON whose RTL files are simulated")
    parser.add_argument("--rtl", help="folder that stands in for rtl/, for a changed copy of the RTL")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--bench", default=os.path.join(runner.ROOT, "scripts/ready_rule.sv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, action="append", help="seeds, one simulation each (default 1 and 2)")
    args = parser.parse_args()

    # Elaborate once, then run each seed
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    models = [runner.need(path) for path in args.model]
    runner.need(args.bench)
    sources = runner.rtl_sources(args.design, models, work, args.rtl)
    for seed in args.seed or [1, 2]:
        runner.say(f"seed {seed}")
        folder = os.path.join(work, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        runner.simulate(args.bench, "ready_rule_tb", sources, folder, seed, f"RTL, seed {seed}")
    runner.say("PASS every seed")


if __name__ == "__main__":
    main()
