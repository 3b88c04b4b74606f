import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
LISTS = [("setup", "func", "ss_100C_1v60"), ("hold", "func", "ff_n40C_1v95"), ("hold", "shift", "ff_n40C_1v95")]
SUBUNITS = {
    "u_corr_mf": ["g_part[0]", "g_part[1]"],
    "u_corr_peak": ["u_delay"],
    "u_tracker": ["u_ctrl", "u_timing", "u_resamp", "u_carrier"],
}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
MACRO = re.compile(r"^sky130_sram_")
NS = 1e9
UM = 1e6
# on-chip variation of constraints/environment.sdc, on cells and nets alike
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


class CheckError(Exception):
    pass


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    if len(parts) > 2 and parts[1] in SUBUNITS.get(parts[0], []):
        return parts[0] + "." + parts[1]
    return parts[0]


def read_json(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    try:
        return json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{path}: not a path report ({error})")


def describe(check, kind):
    source = check["source_path"]
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    launch = launch_path[-1]["arrival"] * NS if launch_path else 0.0
    capture = capture_path[-1]["arrival"] * NS if capture_path else 0.0
    start = source[0]
    parts = {"logic": 0.0, "wire": 0.0, "sram": 0.0, "skew": 0.0, "port": 0.0}
    cells = []
    wire = 0.0
    for before, after in zip(source, source[1:]):
        delay = (after["arrival"] - before["arrival"]) * NS
        if before["instance"] and before["instance"] == after["instance"]:
            cells.append(before)
            parts["wire" if BUFFER.search(before["cell"]) else "logic"] += delay
        else:
            parts["wire"] += delay
            wire += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
    if MACRO.match(start["cell"]):
        parts["sram"] = start["arrival"] * NS - launch
    elif not start["instance"]:
        parts["port"] = start["arrival"] * NS - launch
    crpr = check["crpr"] * NS
    margin = check["margin"] * NS

    # The late launch and early capture latencies differ by the true skew and by the derate on the branches that
    # the two clock paths do not share (the shared part comes back as pessimism removal). Logic and wire are
    # given without their late derate, which is listed on its own.
    launch_nominal = launch / LATE_DERATE
    capture_nominal = capture / EARLY_DERATE
    begin = start["arrival"] * NS - launch
    split = {
        "start": begin / LATE_DERATE,
        "logic": parts["logic"] / LATE_DERATE,
        "wire": parts["wire"] / LATE_DERATE,
        "data_derate": (begin + parts["logic"] + parts["wire"]) * (1.0 - 1.0 / LATE_DERATE),
        "clock_derate": launch - launch_nominal + capture_nominal - capture - crpr,
        "skew": launch_nominal - capture_nominal,
        "setup": margin,
    }

    # a setup path is limited by its largest part, a hold path by what sets the delay it must reach
    if kind == "setup":
        parts["skew"] = max(0.0, launch - capture - crpr)
        limiter = max(["logic", "wire", "sram", "skew"], key=lambda name: parts[name])
        if parts["port"] > parts[limiter]:
            limiter = "port"
    else:
        uncertainty = check["required_time"] * NS - capture - crpr + margin
        skew = capture - launch + crpr
        if parts["sram"]:
            limiter = "sram"
        elif parts["port"]:
            limiter = "port"
        elif skew > uncertainty - margin:
            limiter = "skew"
        else:
            limiter = "logic"

    units = []
    macros = []
    for point in source:
        name = point["instance"]
        if MACRO.match(point["cell"]):
            if name not in macros:
                macros.append(name)
        elif name and unit_of(name) and unit_of(name) not in units:
            units.append(unit_of(name))
    return {
        "slack": check["slack"] * NS,
        "arrival": check["data_arrival_time"] * NS,
        "cells": len(cells),
        "logic": sum(1 for cell in cells if not BUFFER.search(cell["cell"]) and not MACRO.match(cell["cell"])),
        "wire": wire * UM,
        "launch": launch,
        "capture": capture,
        "limiter": limiter,
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "crossed": ", ".join(units + macros) or "top",
        "split": split,
    }


def worst_paths(checks, count):
    chosen = []
    endpoints = set()
    for check in sorted(checks, key=lambda check: check["slack"]):
        if check["endpoint"] in endpoints:
            continue
        endpoints.add(check["endpoint"])
        chosen.append(check)
    return chosen[:count]


def read_flow_slack(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    figures = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line '{line}'")
        figures[fields[0]] = (float(fields[1]), float(fields[3]))
    return figures


def read_clock_report(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text()
    hops = re.search(r"shift-register hops (\d+), ([\d.]+)% on a shared clock net", text)
    hold = re.search(r"hold buffers (\d+) cells, ([\d.]+) um2 of ([\d.]+) um2 standard cells, ([\d.]+)%", text)
    if not hops or not hold:
        raise CheckError(f"{path}: no hop or hold-buffer line")
    return {
        "hops": int(hops.group(1)),
        "shared": float(hops.group(2)),
        "hold_cells": int(hold.group(1)),
        "hold_area": float(hold.group(2)),
        "cell_area": float(hold.group(3)),
        "hold_share": float(hold.group(4)),
    }


def read_hops(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path}: no hops")
    for row in rows:
        row["launch"] = row["launch"].replace("\\", "")
        row["capture"] = row["capture"].replace("\\", "")
        row["shared"] = row["shared"] == "1"
        row["same"] = ">" not in row["domain"]
        row["buffers"] = int(row["buffers"])
        cells = row["hold_cells"]
        row["hold_cells"] = {}
        for cell in [] if cells == "-" else cells.split(","):
            name, area = cell.split("=")
            row["hold_cells"][name] = float(area)
        for key in ["launch_latency", "capture_latency", "distance"]:
            row[key] = float(row[key])
        row["skew"] = row["capture_latency"] - row["launch_latency"]
        row["hold_slack"] = math.inf if row["hold_slack"] == "INF" else float(row["hold_slack"])
    return rows


def path_table(title, rows):
    lines = [title, ""]
    header = ["#", "slack", "arrival", "cells", "logic", "wire_um", "launch", "capture", "limiter", "startpoint",
              "endpoint", "units and macros"]
    body = []
    for rank, row in enumerate(rows, 1):
        body.append([str(rank), f"{row['slack']:.3f}", f"{row['arrival']:.3f}", str(row["cells"]), str(row["logic"]),
                     f"{row['wire']:.0f}", f"{row['launch']:.3f}", f"{row['capture']:.3f}", row["limiter"],
                     row["startpoint"], row["endpoint"], row["crossed"]])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    for line in [header] + body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    return lines + [""]


def split_table(title, rows):
    lines = [title, ""]
    header = ["#", "slack", "start", "logic", "wire", "data_derate", "clock_derate", "skew", "setup", "total",
              "launch", "capture", "startpoint", "endpoint"]
    body = []
    for rank, row in enumerate(rows, 1):
        split = row["split"]
        body.append([str(rank), f"{row['slack']:.3f}"]
                    + [f"{split[name]:.3f}" for name in ["start", "logic", "wire", "data_derate", "clock_derate", "skew",
                                                          "setup"]]
                    + [f"{row['slack'] + sum(split.values()):.3f}", f"{row['launch']:.3f}", f"{row['capture']:.3f}", row["startpoint"], row["endpoint"]])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    for line in [header] + body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    return lines + [""]


def hop_summary(hops, clocks, local_skew):
    lines = []
    first = hops[("func", "ff_n40C_1v95")]
    lines.append("logic-free hops: flop Q to flop D or SCD through buffers and delay cells only")
    lines.append("")
    lines.append(f"{'pin':4} {'hops':>6} {'across':>7} {'same':>6} {'direct':>7} {'shared':>7} {'share':>7} "
                 f"{'buffered':>9} {'hold_cells':>11} {'hold_um2':>9}")
    for pin in ["D", "SCD"]:
        rows = [row for row in first if row["pin"] == pin]
        same = [row for row in rows if row["same"]]
        shared = sum(row["shared"] for row in same)
        held = {name: area for row in same for name, area in row["hold_cells"].items()}
        lines.append(f"{pin:4} {len(rows):6d} {len(rows) - len(same):7d} {len(same):6d} "
                     f"{sum(row['buffers'] == 0 for row in same):7d} {shared:7d} {100.0 * shared / len(same):6.1f}% "
                     f"{sum(row['buffers'] > 0 for row in same):9d} {len(held):11d} {sum(held.values()):9.1f}")
    lines.append("")

    lines.append("same-domain hops: hold slack, and skew as capture minus launch latency (mean of early and late)")
    lines.append("")
    lines.append(f"{'mode':6} {'pin':4} {'corner':13} {'worst_hold':>10} {'shared':>8} {'apart':>8} {'buffered':>9} "
                 f"{'skew_max':>9} {'|skew|_max':>10} {'over':>5}  worst hop")
    for mode in MODES:
        for corner in CORNERS:
            for pin in ["D", "SCD"]:
                same = [row for row in hops[(mode, corner)] if row["pin"] == pin and row["same"]]
                worst = min(same, key=lambda row: row["hold_slack"])

                def least(rows):
                    values = [row["hold_slack"] for row in rows]
                    return f"{min(values):8.3f}" if values else f"{'-':>8}"
                lines.append(
                    f"{mode:6} {pin:4} {corner:13} {worst['hold_slack']:10.3f} "
                    f"{least([row for row in same if row['shared']])} "
                    f"{least([row for row in same if not row['shared']])} "
                    f"{least([row for row in same if row['buffers']])} "
                    f"{max(row['skew'] for row in same):9.3f} {max(abs(row['skew']) for row in same):10.3f} "
                    f"{sum(abs(row['skew']) > local_skew for row in same):5d}  "
                    f"{worst['launch']} > {worst['capture']}")
    lines.append("")

    held = {name: area for row in first if row["same"] for name, area in row["hold_cells"].items()}
    apart = {name: area for row in first if row["same"] and not row["shared"]
             for name, area in row["hold_cells"].items()}
    direct = [row for row in first if row["pin"] == "D" and row["same"] and row["buffers"] == 0]
    lines.append(f"hold cells on same-domain hops: {len(held)} of {clocks['hold_cells']}, {sum(held.values()):.1f} of "
                 f"{clocks['hold_area']:.1f} um2, {100.0 * sum(held.values()) / clocks['cell_area']:.2f}% of "
                 f"{clocks['cell_area']:.1f} um2 standard cells (all hold cells {clocks['hold_share']:.2f}%, limit 8%)")
    lines.append(f"of these on hops apart from a shared clock net: {len(apart)} cells, {sum(apart.values()):.1f} um2")
    lines.append(f"direct D hops {len(direct)}, {100.0 * sum(row['shared'] for row in direct) / len(direct):.1f}% shared; "
                 f"clock report {clocks['hops']}, {clocks['shared']:.1f}% shared")
    return lines


def split_only(path):
    checks = [check for check in read_json(path) if check["path_group"] != "asynchronous"]
    rows = [describe(check, "setup") for check in worst_paths(checks, 10)]
    if not rows:
        raise CheckError(f"{path}: no setup paths")
    lines = path_table(f"setup: ten worst endpoints of {path} (ns, um)", rows)
    lines += split_table("the same paths split into launch cell, logic and wire without derate, data and clock "
                         "derate, true skew and setup time (ns)", rows)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", type=Path, help="print the worst setup paths of one path report and stop")
    parser.add_argument("--paths", type=Path)
    parser.add_argument("--slack", type=Path)
    parser.add_argument("--clocks", type=Path)
    parser.add_argument("--local-skew", type=float)
    options = parser.parse_args()
    if options.split:
        split_only(options.split)
        return
    if None in (options.paths, options.slack, options.clocks, options.local_skew):
        parser.error("--paths, --slack, --clocks and --local-skew are needed")
    failures = []

    # each session's worst slack against the flow's report, setup at ss and hold at every corner
    flow = read_flow_slack(options.slack)
    session = {}
    for mode in MODES:
        for corner in CORNERS:
            path = options.paths / f"{mode}_{corner}_slack.txt"
            if not path.is_file():
                raise CheckError(f"{path}: missing")
            fields = path.read_text().split()
            if len(fields) != 4 or fields[:2] != [mode, corner]:
                raise CheckError(f"{path}: unparsed")
            session[(mode, corner)] = (float(fields[2]), float(fields[3]))
            scene = f"{mode}_{corner}"
            if scene not in flow:
                raise CheckError(f"{options.slack}: no scene {scene}")
            compared = [("hold", 1)] + ([("setup", 0)] if corner == "ss_100C_1v60" else [])
            for kind, index in compared:
                if abs(session[(mode, corner)][index] - flow[scene][index]) > 0.001:
                    failures.append(f"{scene} {kind}: {session[(mode, corner)][index]:.4f} here, "
                                    f"{flow[scene][index]:.3f} in the flow's slack report")

    lines = []
    for kind, mode, corner in LISTS:
        checks = read_json(options.paths / f"{mode}_{corner}_{kind}.json")
        rows = [describe(check, kind) for check in worst_paths(checks, 10)]
        if len(rows) < 10:
            failures.append(f"{kind} {mode} {corner}: {len(rows)} paths")
        worst = session[(mode, corner)][0 if kind == "setup" else 1]
        if abs(rows[0]["slack"] - worst) > 0.0005:
            failures.append(f"{kind} {mode} {corner}: worst listed {rows[0]['slack']:.4f}, worst slack {worst:.4f}")
        lines += path_table(f"{kind} {mode} {corner}: ten worst endpoints (ns, um)", rows)
        if kind == "setup":
            lines += split_table(f"{kind} {mode} {corner}: the same paths split into launch cell, logic and wire "
                                 "without derate, data and clock derate, true skew and setup time (ns); with the "
                                 "slack they add up to the period less the uncertainty", rows)
    lines.append(f"flow's slack report: {options.slack}")
    for kind, mode, corner in LISTS:
        index = 0 if kind == "setup" else 1
        lines.append(f"  {kind} {mode}_{corner}: {session[(mode, corner)][index]:.3f} here, "
                     f"{flow[mode + '_' + corner][index]:.3f} there")
    lines.append("")

    clocks = read_clock_report(options.clocks)
    hops = {(mode, corner): read_hops(options.paths / f"{mode}_{corner}_hops.txt") for mode in MODES
            for corner in CORNERS}
    direct = sum(row["pin"] == "D" and row["same"] and row["buffers"] == 0 for row in hops[("func", "ff_n40C_1v95")])
    if direct != clocks["hops"]:
        failures.append(f"direct D hops {direct}, clock report {clocks['hops']}")
    hop_lines = hop_summary(hops, clocks, options.local_skew)

    (options.paths / "shift_hops.rpt").write_text("\n".join(hop_lines) + "\n")
    lines += failures
    (options.paths / "worst_paths.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines + hop_lines))
    if failures:
        print(f"worst paths: figures disagree: {len(failures)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        sys.exit(1)
