#!/usr/bin/env python3
"""Where a global route's overflow lies: the congestion report's tracks over capacity, summed by direction and
in squares of a given size, largest first, with the macros that border each square named, and summed over named
regions (--region NAME=X1,Y1,X2,Y2 in um, a gcell counting where its centre lies)."""
import argparse
import re
from collections import defaultdict


def macros_of(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(sky130_sram_\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text, re.M):
        found[name.replace("\\", "")] = (float(x) / units, float(y) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=100.0)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X1,Y1,X2,Y2")
    arguments = parser.parse_args()
    regions = []
    for region in arguments.region:
        match = re.fullmatch(r"([\w.-]+)=([\d.]+),([\d.]+),([\d.]+),([\d.]+)", region)
        if not match or float(match[2]) >= float(match[4]) or float(match[3]) >= float(match[5]):
            raise SystemExit(f"congestion summary: region {region!r} is not NAME=X1,Y1,X2,Y2 with X1 < X2, Y1 < Y2")
        regions.append((match[1], *(float(value) for value in match.groups()[1:])))
    region_totals = {region[0]: defaultdict(int) for region in regions}
    text = open(arguments.report).read()
    totals = defaultdict(int)
    squares = defaultdict(lambda: defaultdict(int))
    for kind, over, x1, y1, x2, y2 in re.findall(
            r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
            text, re.S):
        over = int(over)
        totals[kind] += over
        x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
        key = (int(x // arguments.square), int(y // arguments.square))
        squares[key][kind] += over
        for name, left, bottom, right, top in regions:
            if left <= x < right and bottom <= y < top:
                region_totals[name][kind] += over
    print("overflow: " + ", ".join(f"{kind.lower()} {value}" for kind, value in sorted(totals.items()))
          + f", {sum(totals.values())} tracks")
    if totals and not squares:
        raise SystemExit("congestion summary: no gcell was read")
    for name, left, bottom, right, top in regions:
        kinds = region_totals[name]
        print(f"region {name} x {left:.0f}-{right:.0f} y {bottom:.0f}-{top:.0f}: "
              + (", ".join(f"{kind.lower()} {value}" for kind, value in sorted(kinds.items())) or "none")
              + f", {sum(kinds.values())} tracks")
    ranked = sorted(squares.items(), key=lambda item: -sum(item[1].values()))
    for (i, j), kinds in ranked[:arguments.top]:
        size = arguments.square
        print(f"  x {i * size:6.0f}-{(i + 1) * size:<6.0f} y {j * size:6.0f}-{(j + 1) * size:<6.0f} "
              + ", ".join(f"{kind.lower()} {value}" for kind, value in sorted(kinds.items())))


if __name__ == "__main__":
    main()
