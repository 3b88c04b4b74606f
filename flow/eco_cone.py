#!/usr/bin/env python3
"""Write the logic that feeds the changed registers of a netlist as a list of edits for the routed database."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    cells = read_netlist(arguments.netlist)

    # drivers and register outputs of the new netlist
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    def is_register(master):
        return re.search(r"__(s?df\w*|dl\w*)_\d+$", master) is not None

    registers = sorted(name for name, (master, pins) in cells.items()
                       if is_register(master) and any(fnmatch.fnmatchcase(name, pattern)
                                                      for pattern in arguments.registers))
    missing = [pattern for pattern in arguments.registers
               if not any(fnmatch.fnmatchcase(name, pattern) for name in registers)]
    if missing:
        sys.exit("eco cone: no register matches %s" % " ".join(missing))

    # fan-in cones back to registers, macros and ports
    cone = []
    seen = set()
    leaves = {}
    stack = [cells[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            sys.exit("eco cone: net %s has no driver in the netlist" % net)
        name, pin = driver[net]
        master, pins = cells[name]
        if is_register(master) or master.startswith("sky130_sram"):
            leaves[net] = (name, pin)
            continue
        cone.append(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                stack.append(input_net)
    cone.sort()

    # new names take the prefix and a count, which keeps them apart from the database's names
    new_cell = {}
    for index, name in enumerate(cone):
        new_cell[name] = "%s_%d" % (arguments.prefix, index)
    new_net = {}
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net not in leaves:
                new_net[net] = "%s_net_%d" % (arguments.prefix, len(new_net))

    def target(net):
        if net in new_net:
            return "new " + new_net[net]
        name, pin = leaves[net]
        return "pin %s %s" % (name, pin)

    with open(arguments.output, "w") as output:
        for net in sorted(new_net.values()):
            output.write("net %s\n" % net)
        for name in cone:
            output.write("cell %s %s\n" % (new_cell[name], cells[name][0]))
        for name in cone:
            master, pins = cells[name]
            for pin in sorted(pins):
                output.write("connect %s %s %s\n" % (new_cell[name], pin, target(pins[pin])))
        for name in registers:
            output.write("register %s D %s\n" % (name, target(cells[name][1]["D"])))

    print("eco cone: %d registers, %d cells, %d nets, %d leaves" % (len(registers), len(cone), len(new_net),
                                                                    len(leaves)))


if __name__ == "__main__":
    main()
