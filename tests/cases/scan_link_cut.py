#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = 3
text = open(source).read()

# SCAN LOADS BY NET
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
spans = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    instances[name] = (cell, pins)
    spans[name] = match.span(3)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


def next_flop(net):
    """The flop whose SCD the net reaches, through buffers."""
    nets = [net]
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            cell, pins = instances[name]
            if cell.startswith("sg13g2_buf") and pin == "A":
                nets.append(pins["X"])
            elif pin == "SCD":
                return name
    return None


# TRACE AND CUT
# The middle flop of chain 3 gets its scan input tied low in the copy.
flops = []
flop = next_flop(f"scan_in[{chain}]")
while flop is not None:
    flops.append(flop)
    flop = next_flop(instances[flop][1]["Q"])
if len(flops) < 3:
    sys.exit(f"chain {chain} has only {len(flops)} flops in {source}")

victim = flops[len(flops) // 2]
start, end = spans[victim]
cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
open(target, "w").write(text[:start] + cut + text[end:])
print(f"chain {chain}: SCD of {victim}, flop {len(flops) // 2 + 1} of {len(flops)}, tied low")
