#!/usr/bin/env python3
import re
import sys

source, target, stages = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as handle:
    text = handle.read()

# a row of extra flops in front of every lane-offset register, on the same clock
INSTANCE = re.compile(r"(\\u_tracker\.u_timing\.lane_offset_copy\d\[\d\]\S*\s*\(\s*\.CLK\(([^)]*)\),\s*\.D\()([^)]*)\)")
added = []


def delay(match):
    data = match.group(3)
    for stage in range(stages):
        name = f"extra_stage_{len(added)}"
        added.append(f"  wire {name}_q;\n"
                     f"  sky130_fd_sc_hd__dfxtp_1 {name} (\n"
                     f"    .CLK({match.group(2)}),\n"
                     f"    .D({data}),\n"
                     f"    .Q({name}_q)\n"
                     f"  );\n")
        data = f"{name}_q"
    return f"{match.group(1)}{data})"


text, registers = INSTANCE.subn(delay, text)
if not registers:
    sys.exit("extra_stage: no lane-offset register found")
text = text.replace("endmodule", "".join(added) + "endmodule", 1)
with open(target, "w") as handle:
    handle.write(text)
print(f"extra_stage: {registers} lane-offset registers delayed by {stages} flops")
