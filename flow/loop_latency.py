#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

START = r"^u_tracker\.u_resamp\.(interp|deriv)_[iq]\["
END = r"^u_tracker\.u_timing\.lane_offset_copy[0-3]\["

TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|(\})', re.S)


def read_liberty(paths):
    # per cell: output pins, data inputs (a flop's next-state pins, not its reset) and whether it holds state
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in TOKEN.finditer(text):
            group, argument, attribute, value, close = match.groups()
            if close:
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = {"outputs": set(), "inputs": set(), "clocks": set(), "next_state": None,
                            "sequential": False}
                    cells[name] = cell
                elif cell is not None and group in ("ff", "latch", "statetable", "memory"):
                    cell["sequential"] = True
                continue
            if cell is None or not attribute:
                continue
            value = value.strip().strip('"')
            pin_kind, pin = stack[-1]
            if pin_kind in ("pin", "bus") and len(stack) == 3:
                pin = re.sub(r"\[.*$", "", pin)
                if attribute == "direction":
                    cell["outputs" if value == "output" else "inputs"].add(pin)
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
            elif pin_kind in ("ff", "latch") and attribute in ("next_state", "data_in"):
                cell["next_state"] = set(re.findall(r"[A-Za-z_]\w*", value))
            elif attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
    for cell in cells.values():
        if cell["clocks"]:
            cell["sequential"] = True
        if cell["next_state"] is not None:
            cell["data"] = cell["next_state"]
        else:
            cell["data"] = cell["inputs"] - cell["clocks"]
    return cells


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    missing = set()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in cells:
            missing.add(master)
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [net.strip() for net in nets[1:-1].split(",") if net.strip()]
            elif nets:
                pins[pin] = [nets]
        instances[name.lstrip("\\")] = (master, pins)
    if missing:
        sys.exit(f"loop-latency: no Liberty view for {' '.join(sorted(missing))}")
    return instances


def stage_count(instances, cells, start, end, depth_limit):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            if pin in cell["inputs"]:
                for net in nets:
                    loads[net].append((name, pin))

    def outputs(name):
        master, pins = instances[name]
        for pin in cells[master]["outputs"]:
            yield from pins.get(pin, [])

    sequential = {name for name, (master, _) in instances.items() if cells[master]["sequential"]}
    starts = sorted(name for name in sequential if re.search(start, name))
    ends = {name for name in sequential if re.search(end, name)}
    if not starts or not ends:
        sys.exit(f"loop-latency: {len(starts)} start and {len(ends)} end registers found")

    # breadth-first over registers, each level walking the combinational cones of the registers reached last
    parent = {name: None for name in starts}
    frontier = starts
    for depth in range(1, depth_limit + 1):
        reached = []
        seen = set()
        stack = [(net, origin) for origin in frontier for net in outputs(origin)]
        while stack:
            net, origin = stack.pop()
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if name in sequential:
                    if pin in cells[master]["data"] and name not in parent:
                        parent[name] = origin
                        reached.append(name)
                elif name not in seen:
                    seen.add(name)
                    stack.extend((output, origin) for output in outputs(name))
        hits = [name for name in reached if name in ends]
        if hits:
            path = [sorted(hits)[0]]
            while parent[path[-1]] is not None:
                path.append(parent[path[-1]])
            return depth, list(reversed(path)), len(starts), len(ends)
        if not reached:
            break
        frontier = reached
    return None, [], len(starts), len(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--limit", type=int, default=8)
    parser.add_argument("--start", default=START)
    parser.add_argument("--end", default=END)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist, cells)
    depth, path, starts, ends = stage_count(instances, cells, arguments.start, arguments.end, 64)
    print(f"loop-latency: {len(instances)} cells, {starts} resampler output registers, {ends} lane-offset registers")
    if depth is None:
        print("loop-latency: FAIL, the lane-offset registers are not reached from the resampler output")
        return 1
    for stage, name in enumerate(path):
        print(f"  {stage}  {name}")
    verdict = "PASS" if depth <= arguments.limit else "FAIL"
    print(f"loop-latency: {verdict}, {depth} register stages from resampler output to lane offset "
          f"(limit {arguments.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
