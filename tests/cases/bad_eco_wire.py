#!/usr/bin/env python3
"""Writes a copy of a routed DEF in which one net gains a Metal3 wire
through the lane band, the bad input of the ECO wire check."""
import sys

source, target, net = sys.argv[1:4]
done = False
with open(source) as reader, open(target, "w") as writer:
    inside = False
    for line in reader:
        if line.strip().startswith(f"- {net} ") or line.strip() == f"- {net}":
            inside = True
        if inside and "ROUTED" in line and not done:
            line = line.replace("ROUTED", "ROUTED Metal3 ( 150000 400000 ) ( 2000000 * )\n      NEW", 1)
            done = True
            inside = False
        writer.write(line)
if not done:
    sys.exit(f"no routed net {net} in {source}")
