#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# one more flop in front of every step_base register, on its clock, so that only the integral path grows
INSTANCE = re.compile(r"(\\u_tracker\.u_timing\.step_base\[(\d+)\]\S*\s*\()(.*?)(\);)", re.S)
PIN = r"\.{}\(\s*(\\\S+\s|[^()\s]+)\s*\)"
added = []


def delay(match):
    body = match.group(3)
    clock = re.search(PIN.format("CLK"), body)
    data = re.search(PIN.format("D"), body)
    if not clock or not data:
        sys.exit(f"extra_stage: no clock or data pin on step_base[{match.group(2)}]")
    name = f"\\u_tracker.u_timing.extra_stage[{match.group(2)}] "
    net = f"\\u_tracker.u_timing.extra_stage_q[{match.group(2)}] "
    added.append(f"  wire {net};\n"
                 f"  sky130_fd_sc_hd__dfxtp_1 {name} (\n"
                 f"    .CLK({clock.group(1)}),\n"
                 f"    .D({data.group(1)}),\n"
                 f"    .Q({net})\n"
                 f"  );\n")
    body = body[:data.start()] + f".D({net})" + body[data.end():]
    return match.group(1) + body + match.group(4)


text, registers = INSTANCE.subn(delay, text)
if not registers:
    sys.exit("extra_stage: no step_base register found")
text = text.replace("endmodule", "".join(added) + "endmodule", 1)
with open(target, "w") as handle:
    handle.write(text)
print(f"extra_stage: {registers} step_base registers delayed by one flop")
