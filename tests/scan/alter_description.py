#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("chain", type=int)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--length", type=int, help="added to the chain's length")
change.add_argument("--swap", action="store_true", help="swap the two middle cells of the chain")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    description = json.load(handle)
chain = next(chain for chain in description["chains"] if chain["index"] == arguments.chain)
if arguments.length is not None:
    chain["length"] += arguments.length
    change = f"length {chain['length']}"
else:
    cells = chain["cells"]
    middle = len(cells) // 2
    cells[middle - 1], cells[middle] = cells[middle], cells[middle - 1]
    change = f"cells {middle} and {middle + 1} swapped"
description["generator"] = "tests/scan/alter_description.py"
with open(arguments.target, "w") as handle:
    json.dump(description, handle, indent=1)
print(f"alter description: chain {arguments.chain}, {change}")
