#!/usr/bin/env python3
import os
import shutil
import sys

KINDS = ("optimistic", "pessimistic", "cut")
if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
    sys.exit(f"usage: bad_view_readings.py {'|'.join(KINDS)} GOOD_READ_DIR BAD_READ_DIR")
kind, good, bad = sys.argv[1:]

os.makedirs(bad, exist_ok=True)
for name in os.listdir(good):
    if name.startswith(("flat_", "model_")) and name.endswith(".txt"):
        shutil.copy(os.path.join(good, name), bad)


def shift(path, figure, amount):
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == figure:
            lines[number] = f"{figure} {float(words[1]) + amount:.3f}\n"
            break
    else:
        sys.exit(f"{path} has no {figure}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"{figure} of {os.path.basename(path)} moved by {amount:+.3f} ns")


# one interface 0.021 ns optimistic, one 0.101 ns pessimistic, or a reading cut in a line
if kind == "optimistic":
    shift(os.path.join(bad, "model_typ.txt"), "current_stream.input.setup", 0.021)
elif kind == "pessimistic":
    shift(os.path.join(bad, "model_fast.txt"), "output_stream.output.hold", -0.101)
else:
    path = os.path.join(bad, "model_slow.txt")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text[:text.index("reference_stream.input.setup") + 20])
    print(f"{os.path.basename(path)} cut inside reference_stream.input.setup")
