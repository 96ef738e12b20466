#!/usr/bin/env python3
"""Congestion map from a global-route congestion report."""

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=250.0, help="bin size in um")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = list(ENTRY.finditer(text))
    if text.count("violation type:") == 0 and not text.strip():
        print(f"congestion_map: {args.report}: no overflowing gcells")
        return 0
    if not entries or text.count("violation type:") != len(entries):
        print(f"congestion_map: FAIL {args.report}: {text.count('violation type:')} entries, "
              f"{len(entries)} parsed")
        return 1

    # Sum the overflow by bin and by module
    bins = collections.Counter()
    blocked = collections.Counter()
    modules = collections.Counter()
    for entry in entries:
        direction, sources, capacity, _, overflow, x0, y0, _, _ = entry.groups()
        key = (int(float(y0) // args.bin), int(float(x0) // args.bin))
        bins[key] += int(overflow)
        if int(capacity) == 0:
            blocked[key] += int(overflow)
        for source in sources.split():
            name = source.split(":", 1)[1]
            top = name.split("/")[0] if "/" in name else "(top)"
            modules[re.sub(r"\\?\[\d+\\?\]", "[*]", top)] += 1

    rows = max(key[0] for key in bins)
    columns = max(key[1] for key in bins)
    total = sum(bins.values())
    print(f"congestion_map: {len(entries)} gcells, overflow {total}, "
          f"{sum(blocked.values())} of it on gcells without capacity")
    if len(entries) == 20000:
        print("congestion_map: note: the router writes at most 20,000 gcells, so the sums are partial")
    for title, counts in (("overflow", bins), ("overflow without capacity", blocked)):
        print(f"{title} per {args.bin:.0f} um bin, north row first")
        for row in range(rows, -1, -1):
            cells = " ".join(f"{counts.get((row, column), 0):6d}" for column in range(columns + 1))
            print(f"{row * args.bin:6.0f} {cells}")
    print("nets in overflowing gcells, by module")
    for module, count in modules.most_common(12):
        print(f"  {module:30s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
