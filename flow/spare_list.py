#!/usr/bin/env python3
"""The spare-cell list of a routed layout, for metal-only fixes.

write: one CSV row for each spare cell of the DEF (instance, cell, x and y of its lower-left corner in um,
orientation, domain, group); the domain is the clock of the group's flip-flops, which flow/spares.tcl writes into
each spare cell's name (spare_<domain>_g<group>_...).

check: the list names every spare cell of the DEF with its cell and place, and nothing else.

used, free: after a metal-only change, the spare cells that it used (a non-clock input on a net other than its
group's tie net, or an output that drives a load; a tie cell whose nets reach other cells), with the connections
that make them used, and those still free; check-used and check-free hold such a list to the DEF.

moved, check-moved: every pin of a cell other than a spare whose net differs between the start DEF and the changed
one (instance, cell, pin, net before, net after), and the check of that list against both DEFs.
"""
import argparse
import csv
import re
import sys

FIELDS = ["instance", "cell", "x_um", "y_um", "orientation", "domain", "group"]
NAME = re.compile(r"^spare_(clk_smp|clk_fec|clk_ahb)_g(\d+)_")


def spares_of(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{def_file}: no COMPONENTS section")
    rows = []
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        found = NAME.match(words[1])
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not found or not place:
            raise SystemExit(f"{def_file}: spare cell {words[1]} has no domain in its name or is not placed")
        rows.append({"instance": words[1], "cell": words[2], "x_um": f"{int(place[1]) / units:.3f}",
                     "y_um": f"{int(place[2]) / units:.3f}", "orientation": place[3], "domain": found[1],
                     "group": str(int(found[2]))})
    return rows


# sky130 output pin names; the clock pin of a spare flip-flop stays on its domain's clock net
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
CLOCK = "CLK"
USED_FIELDS = FIELDS + ["connections"]
MOVED_FIELDS = ["instance", "cell", "pin", "net_before", "net_after"]


def connections_of(def_file):
    text = open(def_file).read()
    cells = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not section or not nets:
        raise SystemExit(f"{def_file}: no COMPONENTS or NETS section")
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    pins = {}
    for statement in nets[1].split(";"):
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 2:
            continue
        if head[0] != "-":
            raise SystemExit(f"{def_file}: cannot read the net statement {' '.join(head)[:80]}")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else ""):
            if instance != "PIN":
                pins[(instance, pin)] = head[1]
    return cells, pins


def spare_states(def_file):
    pins = connections_of(def_file)[1]
    loads = {}
    pins_of = {}
    for (instance, pin), net in pins.items():
        loads.setdefault(net, []).append((instance, pin))
        pins_of.setdefault(instance, {})[pin] = net
    states = {}
    for row in spares_of(def_file):
        instance = row["instance"]
        prefix = NAME.match(instance)[0]
        own = pins_of.get(instance, {})
        tie_nets = set(pins_of.get(prefix + "tie", {}).values())
        if instance == prefix + "tie":
            used = {pin: net for pin, net in own.items()
                    if any(not (name.startswith(prefix) and other not in OUTPUTS) for name, other in loads[net]
                           if name != instance)}
        else:
            used = {pin: net for pin, net in own.items()
                    if (pin in OUTPUTS and len(loads[net]) > 1)
                    or (pin not in OUTPUTS and pin != CLOCK and net not in tie_nets)}
        states[instance] = dict(row, connections=" ".join(f"{pin}:{net}" for pin, net in sorted(used.items())))
    return states


# pins are matched by net name, so a net that the change renames lists every pin on it
def moved_pins(start_file, changed_file):
    start_cells, start_pins = connections_of(start_file)
    changed_cells, changed_pins = connections_of(changed_file)
    rows = []
    for instance, pin in sorted(set(start_pins) | set(changed_pins)):
        if NAME.match(instance):
            continue
        before = start_pins.get((instance, pin), "")
        after = changed_pins.get((instance, pin), "")
        if before != after:
            cell = changed_cells.get(instance) or start_cells.get(instance, "")
            rows.append({"instance": instance, "cell": cell, "pin": pin, "net_before": before, "net_after": after})
    return rows


def write_rows(path, source, fields, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {source}, written by flow/spare_list.py\n")
        writer = csv.DictWriter(handle, fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


# each row of the list against the layout's own, by key, in every field
def check_rows(title, key, fields, expected, listed):
    failures = []
    expected = {tuple(row[field] for field in key): row for row in expected}
    seen = set()
    for row in listed:
        name = tuple(row.get(field) for field in key)
        label = " ".join(map(str, name))
        if name not in expected:
            failures.append(f"{label}: listed, not in the layout")
        elif any(row.get(field) != expected[name][field] for field in fields):
            failures.append(f"{label}: listed as {[row.get(field) for field in fields]}, "
                            f"the layout has {[expected[name][field] for field in fields]}")
        if name in seen:
            failures.append(f"{label}: listed twice")
        seen.add(name)
    failures += [f"{' '.join(name)}: in the layout, left out of the list" for name in expected if name not in seen]
    for failure in failures[:10]:
        print("FAIL  " + failure)
    if failures:
        print(f"{title} check: {len(failures)} failures")
        return 1
    print(f"{title} check: {len(expected)} rows match the layout")
    return 0


def change_lists(arguments):
    if arguments.command in ("moved", "check-moved"):
        rows = moved_pins(arguments.def_file, arguments.changed_def)
        if arguments.command == "moved":
            write_rows(arguments.list, f"pins moved from {arguments.def_file} to {arguments.changed_def}",
                       MOVED_FIELDS, rows)
            print(f"moved pins: {len(rows)} pins of {len({row['instance'] for row in rows})} cells")
            return 0
        return check_rows("moved pin", ["instance", "pin"], MOVED_FIELDS, rows, read_rows(arguments.list))

    states = spare_states(arguments.def_file)
    if not states:
        raise SystemExit(f"{arguments.def_file}: no spare cell")
    used = [row for row in states.values() if row["connections"]]
    free = [{field: row[field] for field in FIELDS} for row in states.values() if not row["connections"]]
    title = arguments.command.replace("check-", "")
    rows, fields = (used, USED_FIELDS) if title == "used" else (free, FIELDS)
    if arguments.command.startswith("check-"):
        return check_rows(f"{title} spare", ["instance"], fields, rows, read_rows(arguments.list))
    write_rows(arguments.list, f"{title} spare cells of {arguments.def_file}", fields, rows)
    kinds = {}
    for row in rows:
        kind = row["cell"].replace("sky130_fd_sc_hd__", "")
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{title} spares: {len(rows)} of {len(states)} cells"
          + "".join(f", {kind} {count}" for kind, count in sorted(kinds.items())))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ["write", "check", "used", "free", "check-used", "check-free"]:
        listing = commands.add_parser(command)
        listing.add_argument("def_file")
        listing.add_argument("list")
    for command in ["moved", "check-moved"]:
        listing = commands.add_parser(command)
        listing.add_argument("def_file")
        listing.add_argument("changed_def")
        listing.add_argument("list")
    arguments = parser.parse_args()
    if arguments.command not in ("write", "check"):
        return change_lists(arguments)
    rows = spares_of(arguments.def_file)
    if arguments.command == "write":
        if not rows:
            raise SystemExit(f"{arguments.def_file}: no spare cell")
        with open(arguments.list, "w", newline="") as handle:
            handle.write(f"# spare cells of {arguments.def_file}, written by flow/spare_list.py\n")
            writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        kinds = {}
        for row in rows:
            kinds[row["domain"]] = kinds.get(row["domain"], 0) + row["cell"].startswith("sky130_fd_sc_hd__df")
        groups = len({row["group"] for row in rows})
        print(f"spare list: {len(rows)} cells in {groups} groups, flip-flops by domain "
              + ", ".join(f"{domain} {count}" for domain, count in sorted(kinds.items())))
        return 0
    with open(arguments.list) as handle:
        listed = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    failures = []
    expected = {row["instance"]: row for row in rows}
    seen = set()
    for row in listed:
        name = row.get("instance")
        if name not in expected:
            failures.append(f"{name}: listed, not a spare cell of the layout")
        elif any(row.get(field) != expected[name][field] for field in FIELDS):
            failures.append(f"{name}: listed as {[row.get(field) for field in FIELDS[1:]]}, "
                            f"the layout has {[expected[name][field] for field in FIELDS[1:]]}")
        seen.add(name)
    failures += [f"{name}: a spare cell of the layout that the list leaves out" for name in expected if name not in seen]
    for failure in failures[:10]:
        print("FAIL  " + failure)
    if failures or not rows:
        print(f"spare list check: {len(failures)} failures" + ("" if rows else ", no spare cell in the layout"))
        return 1
    print(f"spare list check: {len(rows)} spare cells listed with their cells and places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
