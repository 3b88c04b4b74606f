#!/usr/bin/env python3
"""Spare cells within reach of the flip-flops where changes land, on one or more routed layouts.

For each flip-flop of the register side and of the peak unit (and PEAK's own registers among them), the reach of
its output is the Manhattan distance at which the wire, at WIRE_FF_PER_UM, and one spare input load its output to
the slow corner's slew limit; the figure is the number of free spare logic cells within that reach. The reach of
the strongest spare repeater of each layout is given beside it. Each layout is given as LABEL=DEF.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from peak_assign import Liberty  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
# the wire value measured on the routed trials of the metal-only PEAK change (runs/compact_eco.rst)
WIRE_FF_PER_UM = 0.3
GROUPS = [
    ("register side", re.compile(r"^u_ahb_regs\.u_register_side\.")),
    ("peak unit", re.compile(r"^u_corr_peak\.")),
    ("PEAK registers", re.compile(r"^u_corr_peak\.(peak_maximum|mean_held)\b")),
]
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df\w*_\d+$")
SPARE = re.compile(r"^spare_clk_\w+?_g\d+_")
# spare cells that can take a logic function or repeat a signal; tie cells and flip-flops are not counted
LOGIC = re.compile(r"^sky130_fd_sc_hd__(inv|buf|nand2|nor2|a21oi|o21ai|mux2)_\d+$")
OUTPUT = {"mux2": "X", "buf": "X"}


def read_components(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = []
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            components.append((words[1].replace("\\", ""), words[2], int(place[1]) / units, int(place[2]) / units))
    return components


def output_pin(cell):
    kind = re.match(rf"{PREFIX}(\w+?)_\d+$", cell)[1]
    return "Q" if FLOP.match(cell) else OUTPUT.get(kind, "Y")


def reach(liberty, cell, load_ff, wire_ff_per_um):
    return max(0.0, (liberty.load_limit(cell, output_pin(cell)) - load_ff) / wire_ff_per_um)


def layout_rows(label, path, liberty, wire_ff_per_um):
    components = read_components(path)
    spares = [(name, cell, x, y) for name, cell, x, y in components if SPARE.match(name) and LOGIC.match(cell)]
    if not spares:
        raise SystemExit(f"{path}: no spare logic cell")
    spare_load = max(liberty.pin_cap(cell, "A") if "mux2" not in cell else liberty.pin_cap(cell, "A0")
                     for _, cell, _, _ in spares)
    rows = []
    for group, pattern in GROUPS:
        counts = []
        for name, cell, x, y in components:
            if not pattern.match(name) or not FLOP.match(cell):
                continue
            distance = reach(liberty, cell, spare_load, wire_ff_per_um)
            counts.append(sum(1 for _, _, sx, sy in spares if abs(sx - x) + abs(sy - y) <= distance))
        if not counts:
            raise SystemExit(f"{path}: no flip-flop of the {group}")
        rows.append([label, group, str(len(counts)), str(min(counts)), f"{statistics.median(counts):.0f}",
                     str(max(counts)), str(sum(1 for count in counts if count == 0))])
    strongest = max({cell for _, cell, _, _ in spares},
                    key=lambda cell: liberty.load_limit(cell, output_pin(cell)))
    repeater = (strongest[len(PREFIX):], reach(liberty, strongest, spare_load, wire_ff_per_um),
                sum(1 for _, cell, _, _ in spares if cell == strongest))
    return rows, len(spares), repeater


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the standard cells")
    parser.add_argument("--wire-ff-per-um", type=float, default=WIRE_FF_PER_UM)
    arguments = parser.parse_args()
    liberty = Liberty(arguments.liberty)
    header = ["layout", "flip-flops of", "count", "min", "median", "max", "none in reach"]
    table = [header]
    notes = []
    for layout in arguments.layouts:
        label, _, path = layout.partition("=")
        if not path:
            raise SystemExit(f"{layout}: give LABEL=DEF")
        rows, spare_count, (cell, distance, count) = layout_rows(label, path, liberty, arguments.wire_ff_per_um)
        table.extend(rows)
        notes.append(f"reach: {label}: {spare_count} spare logic cells; strongest repeater {cell} ({count} of them) "
                     f"reaches {distance:.0f} um")
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    print(f"reach: free spare logic cells within the slew reach of each flip-flop's output, "
          f"{arguments.wire_ff_per_um} fF per um of Manhattan distance")
    for row in table:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
