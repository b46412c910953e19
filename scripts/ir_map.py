#!/usr/bin/env python3
"""Static IR drop map of the block at a multiple of the sign-off's load.

Reads the voltage at every supply pin that the sign-off's IR check wrote
(ir/VDD.voltage.csv and ir/VSS.voltage.csv), scales each drop by the load
factor, which static drop follows, and draws the worst drop of either net in
each tile of the die as a PNG. Fails when a file is missing or holds a line
it can't read, or when the scaled drop exceeds the limit.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"FAIL ir map: {path} has the header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                sys.exit(f"FAIL ir map: {path} line {number} can't be read: {row}")
    if not points:
        sys.exit(f"FAIL ir map: {path} holds no pin")
    return np.array(points)


def colour(share):
    # dark blue through green and yellow to red
    stops = np.array([[20, 30, 120], [30, 160, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="the IR folder of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, in V")
    parser.add_argument("--load", type=float, default=1.25, help="load as a multiple of the workload's")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="allowed drop at that load, % of the supply")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge, in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    power = read_voltages(f"{args.ir_dir}/VDD.voltage.csv")
    ground = read_voltages(f"{args.ir_dir}/VSS.voltage.csv")
    power_drop = (args.supply - power[:, 2]) * args.load
    ground_drop = ground[:, 2] * args.load
    if power_drop.min() < -1e-6 or ground_drop.min() < -1e-6:
        sys.exit("FAIL ir map: a pin lies beyond its supply, so the supply given is not the corner's")

    points = np.vstack([power[:, :2], ground[:, :2]])
    drops = np.concatenate([power_drop, ground_drop])
    width = points[:, 0].max()
    height = points[:, 1].max()
    columns = int(np.ceil(width / args.tile))
    rows = int(np.ceil(height / args.tile))
    grid = np.full((rows, columns), -1.0)
    column = np.minimum((points[:, 0] / args.tile).astype(int), columns - 1)
    row = np.minimum((points[:, 1] / args.tile).astype(int), rows - 1)
    np.maximum.at(grid, (row, column), drops)

    # Colours run from no drop to the worst, so that the pattern shows at any
    # level. Tiles without pins stay black, north is up, and a scale bar runs
    # along the bottom.
    limit = args.limit_pct / 100.0 * args.supply
    pixels = colour(grid / drops.max())
    pixels[grid < 0] = 0
    pixels = pixels[::-1].repeat(2, axis=0).repeat(2, axis=1)
    bar = colour(np.linspace(0.0, 1.0, pixels.shape[1]))[None, :, :].repeat(16, axis=0)
    pixels = np.vstack([pixels, np.zeros((6, pixels.shape[1], 3), np.uint8), bar])
    write_png(args.png, np.ascontiguousarray(pixels))

    worst_power = power_drop.max()
    worst_ground = ground_drop.max()
    worst = max(worst_power, worst_ground)
    at = points[np.argmax(drops)]
    passed = worst <= limit
    lines = [
        f"load {args.load:g} times the workload's, supply {args.supply:g} V, limit {args.limit_pct:g}% ({1000 * limit:.2f} mV)",
        f"VDD worst drop {1000 * worst_power:.2f} mV ({100 * worst_power / args.supply:.3f}%), {len(power)} pins",
        f"VSS worst rise {1000 * worst_ground:.2f} mV ({100 * worst_ground / args.supply:.3f}%), {len(ground)} pins",
        f"worst at ({at[0]:.1f}, {at[1]:.1f}) um",
        f"map {args.png}: {args.tile:g} um tiles, colour from 0 (blue) to the worst (red), pinless tiles black",
        f"{'PASS' if passed else 'FAIL'} ir map: worst {100 * worst / args.supply:.3f}% at {args.load:g} times load, at most {args.limit_pct:g}%",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
