#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("bench", "netlist"):
    sys.exit("usage: bad_x_check.py bench|netlist GOOD BAD")
kind, good, bad = sys.argv[1:]
with open(good) as handle:
    text = handle.read()

if kind == "bench":
    # rst_n never released
    text, count = re.subn(r"(\n\s*)rst_n = 1'b1;", r"\1rst_n = 1'b0;", text)
else:
    # tdo buffered from an undriven net
    statement = re.compile(r"(sg13g2_buf_\d+\s+\S+\s*\(\s*\.A\()[^)]*(\)\s*,\s*\.X\(tdo\)\s*\);)")
    text, count = statement.subn(r"\1open_tdo\2", text)

if count != 1:
    sys.exit(f"bad_x_check.py: {count} places changed in {good}, 1 expected")
with open(bad, "w") as handle:
    handle.write(text)
