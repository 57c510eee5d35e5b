#!/usr/bin/env python3
"""Place the markers of a bare router check against the checker's tiles."""
import argparse
import collections
import re
import sys

NAME = "drc_marker_tiles"
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def edge_distance(low, high, tile, offset):
    """Distance from [low, high] to the nearest tile edge."""
    edge = round(((low + high) / 2 - offset) / tile) * tile + offset
    if low <= edge <= high:
        return 0.0
    return min(abs(low - edge), abs(high - edge))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="drt::check_drc output file")
    parser.add_argument("--log", required=True, help="log of drc_marker_tiles.tcl, for the gcell step")
    parser.add_argument("--gcells", type=int, default=7, help="gcells on a side of one checker tile")
    parser.add_argument("--reach", type=float, default=0.1, help="um from an edge that counts as at it")
    args = parser.parse_args()

    # Read the gcell step and the markers
    step = None
    with open(args.log) as log:
        for line in log:
            found = re.search(r"gcell_step (\d+) (\d+) dbu (\d+)", line)
            if found:
                step_x, step_y, dbu = map(int, found.groups())
                if step_x != step_y:
                    say(f"FAIL gcells of {step_x} x {step_y} dbu, square ones expected")
                    sys.exit(1)
                step = step_x / dbu
    if step is None:
        say(f"FAIL no gcell step in {args.log}")
        sys.exit(1)
    markers = []
    kind = None
    with open(args.report) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            found = BOX.search(line)
            if found:
                x0, y0, x1, y1 = map(float, found.groups()[:4])
                markers.append((kind, found.group(5), x0, y0, x1, y1))
    say(f"{len(markers)} markers, gcells of {step:.3f} um")

    # Count the markers at the checker's tile edges, and at shifted or resized tiles
    def at_edges(tile, offset):
        kinds = collections.Counter()
        for kind, layer, x0, y0, x1, y1 in markers:
            if min(edge_distance(x0, x1, tile, offset), edge_distance(y0, y1, tile, offset)) <= args.reach:
                kinds[(kind, layer)] += 1
        return kinds

    tile = args.gcells * step
    edge_kinds = at_edges(tile, 0.0)
    at = sum(edge_kinds.values())
    say(f"{at} of {len(markers)} within {args.reach} um of an edge of the checker's tiles ({tile:.3f} um)")
    for (kind, layer), count in sorted(edge_kinds.items(), key=lambda item: -item[1]):
        say(f"  {count:4d} {kind} on {layer}")
    for gcells in (args.gcells - 2, args.gcells - 1, args.gcells + 1, args.gcells + 2):
        say(f"control: {sum(at_edges(gcells * step, 0.0).values())} at edges of {gcells}-gcell tiles")
    for shift in (0.5, 1.5, 3.0):
        say(f"control: {sum(at_edges(tile, shift * step).values())} at edges of the same tiles shifted by {shift} gcells")
    if not markers:
        say("no markers")
    elif at == len(markers):
        say("every marker lies at an edge of the checker's tiles")
    else:
        say(f"{len(markers) - at} markers lie inside the checker's tiles")


if __name__ == "__main__":
    main()
