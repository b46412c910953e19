#!/usr/bin/env python3
import argparse
import math
import os
import sys

INTERFACES = ("current_stream", "reference_stream", "output_stream", "register_port",
              "test_access", "scan", "reset", "register_reset", "test_reset")
CHECKS = [(f"{side}.{check}", f"{side} {check}") for side in ("input", "output") for check in ("setup", "hold")]

# Slack of a view less that of the block, in ns. The pessimism allowed stays
# under the smallest clock insertion of the block (reg_clk, 0.118 ns early at
# the fast corner), so that a clock latency counted twice fails as well.
OPTIMISM = 0.020
PESSIMISM = 0.100


class ReadingError(Exception):
    pass


def figures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReadingError(f"{path} is missing or empty")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if len(words) != 2:
                    raise ValueError
                slack = None if words[1] == "none" else float(words[1])
                if slack is not None and not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise ReadingError(f"{path}: line {number} can't be read: {line.strip()}") from None
            values[words[0]] = slack
    return values


def value(table, name, path):
    if name not in table:
        raise ReadingError(f"{path} has no {name}")
    return table[name]


def cell(number):
    return "none" if number is None else f"{number:+.3f}"


def verdict(block, view):
    if block is None and view is None:
        return None
    if block is None or view is None:
        return "timed in one reading only"
    difference = round(view - block, 3)
    if difference > OPTIMISM:
        return f"optimistic by {difference:.3f} ns"
    if -difference > PESSIMISM:
        return f"pessimistic by {-difference:.3f} ns"
    return None


def main():
    parser = argparse.ArgumentParser(description="port slacks of the Liberty views against the flat timing of the block")
    parser.add_argument("read_dir", help="folder of the readings")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--mode", default="func", help="mode of the views; those of func have no mode in their names")
    arguments = parser.parse_args()

    try:
        readings = {}
        for corner in arguments.corners:
            view = corner if arguments.mode == "func" else f"{arguments.mode}_{corner}"
            flat_path = os.path.join(arguments.read_dir, f"flat_{corner}_{arguments.mode}.txt")
            model_path = os.path.join(arguments.read_dir, f"model_{view}.txt")
            readings[corner] = (figures(flat_path), flat_path, figures(model_path), model_path)

        rows = [(label, name) for name, label in CHECKS]
        rows += [(f"{interface.replace('_', ' ')}, {label}", f"{interface}.{name}")
                 for interface in INTERFACES for name, label in CHECKS]
        header = ["figure"] + [f"{corner} {kind}" for corner in arguments.corners for kind in ("block", "view", "diff")]
        header.append("verdict")
        table = []
        failures = []
        extremes = {}
        required = dict(CHECKS)
        for label, name in rows:
            line = [label]
            misses = []
            timed = False
            for corner in arguments.corners:
                flat, flat_path, model, model_path = readings[corner]
                if name in required:
                    block, view = value(flat, name, flat_path), value(model, name, model_path)
                    if block is None or view is None:
                        raise ReadingError(f"{name} of the {corner} corner is none")
                else:
                    if (name in flat) != (name in model):
                        raise ReadingError(f"{name} is in one reading of the {corner} corner only")
                    if name not in flat:
                        continue
                    block, view = flat[name], model[name]
                difference = None if block is None or view is None else view - block
                timed = timed or block is not None or view is not None
                miss = verdict(block, view)
                if miss:
                    misses.append(f"{corner} {miss}")
                if difference is not None:
                    for side, sign in (("optimism", 1), ("pessimism", -1)):
                        if side not in extremes or sign * difference > extremes[side][0]:
                            extremes[side] = (sign * difference, f"{label}, {corner}")
                line += [cell(block), cell(view), cell(difference)]
            # an interface without ports of that direction has no row
            if len(line) == 1:
                continue
            if len(line) != len(header) - 1:
                raise ReadingError(f"{name} is missing at some corners")
            line.append("FAIL " + ", ".join(misses) if misses else "pass" if timed else "pass, timed in neither")
            table.append(line)
            if misses:
                failures.append(label)

        known = {name for _, name in rows} | {"setup", "hold", "clock_to_output.min", "clock_to_output.max"}
        for flat, flat_path, model, model_path in readings.values():
            for reading, path in ((flat, flat_path), (model, model_path)):
                for name in reading:
                    if name not in known and not name.startswith("arrival."):
                        raise ReadingError(f"{path}: figure {name} is not compared")

        # the fast corner's clock-to-output must be the shortest
        order = [corner for corner in ("slow", "typ", "fast") if corner in readings]
        delays = {corner: (value(readings[corner][2], "clock_to_output.min", readings[corner][3]),
                           value(readings[corner][2], "clock_to_output.max", readings[corner][3])) for corner in order}
        for corner, pair in delays.items():
            if None in pair:
                raise ReadingError(f"clock-to-output of the {corner} corner is none")
    except (OSError, ValueError, ReadingError) as error:
        print(f"FAIL view comparison: {error}")
        return 1

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"bounds: a view may read up to {OPTIMISM:.3f} ns more slack than the block and up to {PESSIMISM:.3f} ns less")
    for side in ("optimism", "pessimism"):
        amount, where = extremes[side]
        print(f"largest {side}: {amount:.3f} ns ({where})" if amount > 0 else f"largest {side}: none")
    for corner in order:
        print(f"clock-to-output of the stream outputs, {corner}: {delays[corner][0]:.3f} to {delays[corner][1]:.3f} ns")
    for faster, slower in zip(order[1:], order):
        if not (delays[faster][0] < delays[slower][0] and delays[faster][1] < delays[slower][1]):
            failures.append(f"clock-to-output at the {faster} corner is not below the {slower} corner's")
    if failures:
        print(f"FAIL view comparison: {len(failures)} failed: {'; '.join(failures)}")
        return 1
    print(f"VIEW COMPARISON PASS: {len(table)} rows within the bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
