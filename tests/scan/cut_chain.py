#!/usr/bin/env python3
import re
import sys

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as handle:
    text = handle.read()

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)

# driver of every net, and the input that leads back along the chain
drivers = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
    back = "SCD" if "SCD" in pins else "D" if "dlxtn" in master else "A"
    for output in ("Q", "X", "Y"):
        if output in pins:
            drivers[pins[output]] = (match, pins.get(back))

# walk back from scan_out to the middle flop of the chain
flops = []
net = f"scan_out[{chain}]"
while net in drivers:
    match, net = drivers[net]
    if "sdf" in match.group(1):
        flops.append(match)
if len(flops) < 2:
    sys.exit(f"cut_chain: chain {chain} has {len(flops)} flops")
middle = flops[len(flops) // 2]

# its scan input is tied low, so the chain is cut there
cut = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SCD(1'b0)", middle.group(0), count=1)
text = text[:middle.start()] + cut + text[middle.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"cut_chain: chain {chain} cut at {middle.group(2).strip()}, flop {len(flops) - len(flops) // 2} of "
      f"{len(flops)}")
