#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
CONFIG = Path(__file__).resolve().parent.parent / "signoff" / "bmr.toml"
NETS = ("VDD", "VSS")

# The sign-off feeds each net through a square box around every tap, as wide
# as the strap that the tap lands on, and holds every node of the tap's layer
# inside the box at the supply.
BOX_SIDE_UM = {"TopMetal1": 4.0, "TopMetal2": 5.0}

# The report's power includes the decaps' leakage, which the IR analysis does
# not load (0.07% of the current on layout r8).
SUM_TOLERANCE = 0.005


def fail(message):
    sys.exit(f"FAIL tap current: {message}")


def read_segments(path):
    segments = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                fail(f"{path} has the header {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                try:
                    if len(row) != len(COLUMNS):
                        raise ValueError
                    x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                except ValueError:
                    fail(f"{path} line {number} can't be read: {row}")
                if amperes < 0.0:
                    fail(f"{path} line {number} has a negative current: {row}")
                segments.append((row[0], x0, y0, row[3], x1, y1, amperes))
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def read_taps(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} can't be parsed: {error}")
    except (KeyError, TypeError):
        fail(f"{path} has no [power] sources")
    taps = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            fail(f"{path} has no [power] sources.{net}")
        taps[net] = []
        for entry in entries:
            try:
                layer, x, y = entry
                taps[net].append((str(layer), float(x), float(y)))
            except (TypeError, ValueError):
                fail(f"{path} has a tap of {net} that is not [layer, x, y]: {entry}")
            if layer not in BOX_SIDE_UM:
                fail(f"{path} has a tap of {net} on {layer}, which has no box size")
    return taps


def read_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    except ValueError as error:
        fail(f"{path} can't be parsed: {error}")
    try:
        milliwatts = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no figure power_mw")
    if not milliwatts > 0.0:
        fail(f"{path} gives a power of {milliwatts} mW")
    return milliwatts


# A tap's current is the sum over the segments that leave its source nodes,
# vias included. The box edge is not used, because a via stack from the tap
# node can feed cells inside the box, whose current then never crosses it.
# Magnitudes are enough: a source node holds the net's extreme voltage, so
# every segment carries current away from it (VDD) or towards it (VSS).
def tap_current(segments, layer, x, y):
    half = BOX_SIDE_UM[layer] / 2 + 1e-6

    def is_source(node_layer, px, py):
        return node_layer == layer and abs(px - x) <= half and abs(py - y) <= half

    current = 0.0
    nodes = set()
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        first, second = is_source(layer0, x0, y0), is_source(layer1, x1, y1)
        if first:
            nodes.add((x0, y0))
        if second:
            nodes.add((x1, y1))
        if first != second:
            current += amperes
    return current, len(nodes)


def main():
    parser = argparse.ArgumentParser(description="Current through each supply tap from the sign-off's IR results.")
    parser.add_argument("ir", type=Path, help="the IR check's folder, with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--report", type=Path, help="the sign-off's report.json (default: beside the IR folder)")
    parser.add_argument("--config", type=Path, default=CONFIG, help="configuration with [power] sources")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--load", type=float, default=1.0, help="also give the currents at this multiple of the load")
    arguments = parser.parse_args()

    taps = read_taps(arguments.config)
    report = arguments.report or arguments.ir.parent / "report.json"
    milliwatts = read_power(report)
    expected_ma = milliwatts / arguments.supply

    rows = []
    problems = []
    sums = {}
    for net in NETS:
        segments = read_segments(arguments.ir / f"{net}.current.csv")
        sums[net] = 0.0
        for layer, x, y in taps[net]:
            amperes, nodes = tap_current(segments, layer, x, y)
            if nodes == 0:
                problems.append(f"{net} tap {layer} {x:.3f} {y:.3f}: no {layer} node within its box")
            rows.append((net, layer, x, y, 1000 * amperes))
            sums[net] += 1000 * amperes

    print(f"power {milliwatts:.2f} mW at {arguments.supply} V, {expected_ma:.2f} mA ({report})")
    scaled = arguments.load != 1.0
    heading = f"{'net':<5}{'layer':<11}{'x (um)':>10}{'y (um)':>10}{'current (mA)':>14}{'share':>8}"
    print(heading + (f"{f'at {arguments.load:g} times (mA)':>20}" if scaled else ""))
    for net, layer, x, y, milliamperes in rows:
        share = milliamperes / sums[net] if sums[net] else 0.0
        line = f"{net:<5}{layer:<11}{x:>10.3f}{y:>10.3f}{milliamperes:>14.2f}{100 * share:>7.1f}%"
        print(line + (f"{arguments.load * milliamperes:>20.2f}" if scaled else ""))

    for net in NETS:
        factor = sums[net] / expected_ma
        print(f"{net} {len(taps[net])} taps {sums[net]:.2f} mA, {factor:.4f} times power over supply")
        if abs(factor - 1.0) > SUM_TOLERANCE:
            problems.append(f"{net} taps carry {sums[net]:.2f} mA, {factor:.4f} times the {expected_ma:.2f} mA "
                            f"of {milliwatts:.2f} mW at {arguments.supply} V, within {100 * SUM_TOLERANCE:.1f}% required")
    if problems:
        for problem in problems:
            print(f"FAIL tap current: {problem}")
        return 1
    print(f"PASS tap current: VDD {sums['VDD']:.2f} mA and VSS {sums['VSS']:.2f} mA over the taps, "
          f"{expected_ma:.2f} mA from the power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
