#!/usr/bin/env python3
"""Bin a global-route congestion report (scripts/grt_probe.tcl) in squares.

Usage: congestion_bins.py REPORT [BIN_UM]

Prints the overflow by direction, the part of it in gcells without capacity
in their direction (over a block, which leaves only M7), the nets found
there with their numbers folded, and a map of overflow / 10 per bin, north
at the top. An entry that it cannot parse stops it with an error.
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"^(?P<kind>[^\n]+)\n.*?capacity:(?P<cap>\d+) usage:\d+ overflow:(?P<over>\d+).*?"
    r"bbox = \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) - \((?P<x2>[\d.]+), (?P<y2>[\d.]+)\)",
    re.S)


def main():
    report = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
    with open(report) as handle:
        entries = handle.read().split("violation type: ")[1:]
    if not entries:
        sys.exit(f"{report}: no congestion entries")
    bins = collections.Counter()
    by_kind = collections.Counter()
    blocked = collections.Counter()
    blocked_nets = collections.Counter()
    for text in entries:
        match = ENTRY.match(text)
        if not match:
            sys.exit(f"{report}: cannot parse entry: {text[:120]!r}")
        overflow = int(match["over"])
        x = (float(match["x1"]) + float(match["x2"])) / 2
        y = (float(match["y1"]) + float(match["y2"])) / 2
        bins[(int(x // size), int(y // size))] += overflow
        by_kind[match["kind"].strip()] += overflow
        if int(match["cap"]) == 0:
            blocked[match["kind"].strip()] += overflow
            for net in re.findall(r"net:(\S+)", text):
                blocked_nets[re.sub(r"\d+", "#", net)] += 1
    print("overflow by direction:", dict(by_kind))
    print("in gcells without capacity:", dict(blocked))
    print("nets there:", blocked_nets.most_common(12))
    columns = max(key[0] for key in bins) + 1
    rows = max(key[1] for key in bins) + 1
    print(f"overflow / 10 in {size:g} um bins; rows from north to south, y of the bin's south edge")
    for row in range(rows - 1, -1, -1):
        cells = " ".join(f"{bins.get((column, row), 0) // 10:3d}" for column in range(columns))
        print(f"{row * size:5.0f} {cells}")


if __name__ == "__main__":
    main()
