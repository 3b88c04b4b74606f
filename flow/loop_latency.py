#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

START = r"^u_tracker\.u_resamp\.(interp|deriv)_[iq]\["
END = r"^u_tracker\.u_timing\.lane_offset_copy[0-3]\["

# the path runs through the derotator and detector, the loop filter and the NCO. The carrier NCO's phase is left
# out: through it the resampler output reaches the derotator's sine and cosine again, which is the carrier loop.
WITHIN = r"^u_tracker\.u_(carrier|timing)\."
OUTSIDE = r"^u_tracker\.u_carrier\.phase\["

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


def register_group(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name)


def longest_path(instances, cells, start, end, within, outside):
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

    def in_loop(name):
        return name in ends or (re.search(within, name) and not re.search(outside, name))

    # register groups of the loop and the data edges between them, walked forward from the resampler output
    # through the combinational cones; a path stops at a lane-offset register and never re-enters the resampler
    # output
    edges = defaultdict(set)
    bits = defaultdict(int)
    visited = set(starts)
    todo = list(starts)
    while todo:
        origin = todo.pop()
        bits[register_group(origin)] += 1
        if origin in ends:
            continue
        seen = set()
        stack = list(outputs(origin))
        while stack:
            net = stack.pop()
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if name in sequential:
                    if pin not in cells[master]["data"] or name in starts or not in_loop(name):
                        continue
                    edges[register_group(origin)].add(register_group(name))
                    if name not in visited:
                        visited.add(name)
                        todo.append(name)
                elif name not in seen:
                    seen.add(name)
                    stack.extend(outputs(name))

    first = sorted({register_group(name) for name in starts})
    last = {register_group(name) for name in ends}

    # longest path over register groups, each group at most once, so that the integrators, the NCO position and
    # the step held between strobes count one stage however often they feed themselves
    best = {"length": None, "paths": []}
    steps = 0

    def walk(path, on_path):
        nonlocal steps
        steps += 1
        if steps > 10_000_000:
            sys.exit("loop-latency: FAIL, the search over register paths did not end")
        group = path[-1]
        if group in last:
            length = len(path) - 1
            if best["length"] is None or length > best["length"]:
                best["length"] = length
                best["paths"] = [list(path)]
            elif length == best["length"]:
                best["paths"].append(list(path))
            return
        for following in sorted(edges.get(group, ())):
            if following not in on_path:
                on_path.add(following)
                path.append(following)
                walk(path, on_path)
                path.pop()
                on_path.remove(following)

    for group in first:
        walk([group], {group})
    return best["length"], best["paths"], bits, len(starts), len(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--limit", type=int, default=8)
    parser.add_argument("--start", default=START)
    parser.add_argument("--end", default=END)
    parser.add_argument("--within", default=WITHIN)
    parser.add_argument("--outside", default=OUTSIDE)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist, cells)
    depth, paths, bits, starts, ends = longest_path(instances, cells, arguments.start, arguments.end,
                                                    arguments.within, arguments.outside)
    print(f"loop-latency: {len(instances)} cells, {starts} resampler output registers, {ends} lane-offset registers")
    if depth is None:
        print("loop-latency: FAIL, the lane-offset registers are not reached from the resampler output")
        return 1

    print(f"longest register path, one of {len(paths)} with {depth} stages:")
    for stage, group in enumerate(paths[0]):
        print(f"  {stage}  {group} ({bits[group]} flops)")
    print("registers on the longest paths by stage:")
    for stage in range(depth + 1):
        groups = sorted({path[stage].rsplit(".", 1)[-1] for path in paths})
        print(f"  {stage}  {' '.join(groups)}")

    verdict = "PASS" if depth <= arguments.limit else "FAIL"
    print(f"loop-latency: {verdict}, {depth} register stages on the longest path from resampler output to lane "
          f"offset (limit {arguments.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
