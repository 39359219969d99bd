#!/usr/bin/env python3
import re
import sys

CHAINS = 8

lengths = []
fabric_chain = None
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"Scan chain '\S+' has (\d+) cells", line)
        if match:
            lengths.append(int(match.group(1)))
        elif "(fabric_clk," in line:
            fabric_chain = len(lengths) - 1

if len(lengths) != CHAINS or fabric_chain is None:
    sys.exit(f"{sys.argv[1]}: expected {CHAINS} chains and one on fabric_clk")

# The flow moves the fabric_clk chain to scan_in[7] and scan_out[7] after the plan is made.
lengths[fabric_chain], lengths[CHAINS - 1] = lengths[CHAINS - 1], lengths[fabric_chain]
print(" ".join(f"+length_{chain}={length}" for chain, length in enumerate(lengths)))
