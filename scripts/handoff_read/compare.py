#!/usr/bin/env python3
import argparse
import os
import sys

INTERFACES = ("current_stream", "reference_stream", "output_stream", "register_port",
              "test_access", "scan", "reset")
CHECKS = [(f"{side}.{check}", f"{side} {check}") for side in ("input", "output") for check in ("setup", "hold")]


class ReadingError(Exception):
    pass


def figures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReadingError(f"{path} is missing or empty")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise ReadingError(f"{path}: line {number} can't be read: {line.strip()}")
            values[words[0]] = None if words[1] == "none" else float(words[1])
    return values


def value(table, name, path):
    if name not in table:
        raise ReadingError(f"{path} has no {name}")
    return table[name]


def cell(number):
    return "none" if number is None else f"{number:+.3f}"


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
        table = []
        worst = 0.0
        required = dict(CHECKS)
        for label, name in rows:
            line = [label]
            for corner in arguments.corners:
                flat, flat_path, model, model_path = readings[corner]
                if name in required:
                    block, view = value(flat, name, flat_path), value(model, name, model_path)
                else:
                    if (name in flat) != (name in model):
                        raise ReadingError(f"{name} is in one reading of the {corner} corner only")
                    if name not in flat:
                        break
                    block, view = flat[name], model[name]
                difference = None if block is None or view is None else view - block
                if name in required:
                    if difference is None:
                        raise ReadingError(f"{name} of the {corner} corner is none")
                    worst = max(worst, abs(difference))
                line += [cell(block), cell(view), cell(difference)]
            if len(line) == len(header):
                table.append(line)

        # the fast corner's clock-to-output must be the shortest
        order = [corner for corner in ("slow", "typ", "fast") if corner in readings]
        delays = {corner: (value(readings[corner][2], "clock_to_output.min", readings[corner][3]),
                           value(readings[corner][2], "clock_to_output.max", readings[corner][3])) for corner in order}
    except (OSError, ValueError, ReadingError) as error:
        print(f"FAIL view comparison: {error}")
        return 1

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print(f"largest difference of the worst slacks over all ports: {worst:.3f} ns")
    for corner in order:
        print(f"clock-to-output of the stream outputs, {corner}: {delays[corner][0]:.3f} to {delays[corner][1]:.3f} ns")
    for faster, slower in zip(order[1:], order):
        if not (delays[faster][0] < delays[slower][0] and delays[faster][1] < delays[slower][1]):
            print(f"FAIL view comparison: clock-to-output at the {faster} corner is not below the {slower} corner's")
            return 1
    print("VIEW COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
