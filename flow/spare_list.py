#!/usr/bin/env python3
"""The spare-cell list of a routed layout, for metal-only fixes.

write: one CSV row for each spare cell of the DEF (instance, cell, x and y of its lower-left corner in um,
orientation, domain, group); the domain is the clock of the group's flip-flops, which flow/spares.tcl writes into
each spare cell's name (spare_<domain>_g<group>_...).

check: the list names every spare cell of the DEF with its cell and place, and nothing else.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("def_file")
    parser.add_argument("list")
    arguments = parser.parse_args()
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
