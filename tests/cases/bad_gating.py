#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bad_gating.py GOOD_NETLIST BAD_NETLIST")

# the flops of shift_apply clocked from clk directly, one egress flop from an open net
header = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
cell = name = ""
moved = opened = 0
with open(sys.argv[1]) as good, open(sys.argv[2], "w") as bad:
    for line in good:
        match = header.match(line)
        if match:
            cell, name = match.groups()
        if re.match(r"sg13g2_s?df", cell) and ".CLK(" in line:
            if name.startswith("\\u_shift_apply."):
                line = re.sub(r"\.CLK\([^)]*\)", ".CLK(clk)", line)
                moved += 1
            elif name.startswith("\\u_egress.") and not opened:
                line = re.sub(r"\.CLK\([^)]*\)", ".CLK(open_clock)", line)
                opened += 1
        bad.write(line)

print(f"{moved} flops moved to clk, {opened} on an open clock net")
