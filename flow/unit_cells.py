#!/usr/bin/env python3
"""Print standard cells, flip-flops and area of each top-level instance of a flat netlist."""
import re
import sys
from collections import defaultdict

WRAPPERS = ("u_replay_", "u_pn_table", "u_drift_table", "u_fifo_", "u_clk_", "u_rst_")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found[1]
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell:
                areas[cell] = float(found[1])
                cell = None
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found[1] not in ("module", "input", "output", "wire", "assign", "inout"):
                yield found[1], found[2].lstrip("\\")


def unit_of(name):
    head = name.split(".")[0]
    if head == name:
        return "(top level)"
    if head.startswith(WRAPPERS):
        return head
    return head


def main():
    netlist, liberty, *lefs = sys.argv[1:]
    areas = liberty_areas(liberty)
    macros = lef_sizes(lefs)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macro_count = defaultdict(int)
    for master, name in instances(netlist):
        unit = unit_of(name)
        if master in macros:
            macro_count[unit] += 1
            continue
        if master not in areas:
            continue
        cells[unit] += 1
        area[unit] += areas[master]
        if re.search(r"__(s?df|dl[xr])", master):
            flops[unit] += 1
    units = sorted(set(cells) | set(macro_count), key=lambda unit: (unit.startswith(WRAPPERS), unit))
    print(f"{'unit':<20} {'cells':>8} {'flops':>7} {'area um2':>11} {'macros':>6}")
    for unit in units:
        print(f"{unit:<20} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>11.0f} {macro_count[unit] or '':>6}")
    print(f"{'total':<20} {sum(cells.values()):>8} {sum(flops.values()):>7} {sum(area.values()):>11.0f} "
          f"{sum(macro_count.values()):>6}")


if __name__ == "__main__":
    main()
