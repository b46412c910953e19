#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CONFIG = Path(__file__).resolve().parent.parent / "signoff" / "bmr.toml"

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MAGENTA = (230, 0, 230)
TEXT_SIZE = 2
TAP_SIZE = 5

# 5 by 7 glyphs, one byte a row, bit 4 on the left, and two rows more
# for a descender
FONT = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "-": "0000001f000000", ":": "000c0c000c0c00", "/": "00010204081000",
    "+": "0004041f040400", "=": "00001f001f0000", "_": "0000000000001f",
    "?": "0e110102040004",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e",
    "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e",
    "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "00000f1111110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j":"02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e1111111e1010", "q": "00000f1111110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "0000111111110f010e", "z": "00001f0204081f",
}


def fail(message):
    sys.exit(f"FAIL ir map: {message}")


def read_voltages(path):
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                fail(f"{path} has the header {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    fail(f"{path} line {number} can't be read: {row}")
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    if not points:
        fail(f"{path} holds no pin")
    return np.array(points)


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
    taps = []
    for net in ("VDD", "VSS"):
        entries = sources.get(net)
        if not entries:
            fail(f"{path} has no [power] sources.{net}")
        for entry in entries:
            try:
                layer, x, y = entry
                taps.append((net, str(layer), float(x), float(y)))
            except (TypeError, ValueError):
                fail(f"{path} has a tap of {net} that is not [layer, x, y]: {entry}")
    return taps


def colour(share):
    # dark blue through green and yellow to red
    stops = np.array([[20, 30, 120], [30, 160, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def text_width(text, size=TEXT_SIZE):
    return (6 * len(text) - 1) * size


def draw_text(canvas, left, top, text, size=TEXT_SIZE, ink=BLACK):
    for index, character in enumerate(text):
        rows = bytes.fromhex(FONT.get(character, FONT["?"]))
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + (6 * index + column) * size
                    canvas[y:y + size, x:x + size] = ink


def draw_tap(canvas, row, column, shape, fill, edge):
    for dy in range(-TAP_SIZE - 1, TAP_SIZE + 2):
        for dx in range(-TAP_SIZE - 1, TAP_SIZE + 2):
            if shape == 0:
                reach = max(abs(dx), abs(dy))
            elif shape == 1:
                reach = abs(dx) + abs(dy) - TAP_SIZE // 2
            else:
                reach = max(abs(2 * dx) - dy, dy) - TAP_SIZE // 2
            y, x = row + dy, column + dx
            if reach <= TAP_SIZE + 1 and 0 <= y < canvas.shape[0] and 0 <= x < canvas.shape[1]:
                canvas[y, x] = fill if reach < TAP_SIZE else edge


def nice_step(span, count=5):
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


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
    parser.add_argument("--scale", type=int, default=4, help="pixels to a tile edge")
    parser.add_argument("--config", default=str(CONFIG), help="sign-off configuration with the supply taps")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    power = read_voltages(f"{args.ir_dir}/VDD.voltage.csv")
    ground = read_voltages(f"{args.ir_dir}/VSS.voltage.csv")
    taps = read_taps(args.config)
    power_drop = (args.supply - power[:, 2]) * args.load
    ground_drop = ground[:, 2] * args.load
    if power_drop.min() < -1e-6 or ground_drop.min() < -1e-6:
        fail("a pin lies beyond its supply, so the supply given is not the corner's")

    # worst drop of either net in each tile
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
    for net, layer, x, y in taps:
        if not (0 <= x <= columns * args.tile and 0 <= y <= rows * args.tile):
            fail(f"tap {net} {layer} ({x:g}, {y:g}) um lies outside the map")

    # Colours run from no drop to the worst, so that the pattern shows at any
    # level. Tiles without pins stay black and north is up.
    worst = drops.max()
    if worst <= 0:
        fail("no pin shows a drop, so the IR check wrote no result")
    limit = args.limit_pct / 100.0 * args.supply
    tiles = colour(grid / worst)
    tiles[grid < 0] = 0
    tiles = tiles[::-1].repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    map_height, map_width, _ = tiles.shape

    # page layout
    margin = 16
    line = 10 * TEXT_SIZE
    map_top = margin + line + 8
    legend_top = map_top + map_height + 14
    layers = sorted({layer for _, layer, _, _ in taps})
    entries = [(net, layer) for net in ("VDD", "VSS") for layer in layers
               if any(tap[:2] == (net, layer) for tap in taps)]
    legend_rows = [[]]
    used = 0
    for net, layer in entries + [("none", "")]:
        label = f"{net} tap on {layer}" if layer else "no supply pin"
        size = 2 * TAP_SIZE + 8 + text_width(label) + 24
        if used + size > map_width and legend_rows[-1]:
            legend_rows.append([])
            used = 0
        legend_rows[-1].append((net, layer, label, used))
        used += size
    bar_top = legend_top + len(legend_rows) * (line + 6) + 8
    bar_height = 18
    labels_top = bar_top + bar_height + 8
    caption_top = labels_top + 2 * line + 10
    page = np.full((caption_top + line + margin, map_width + 2 * margin, 3), 255, np.uint8)
    page[map_top:map_top + map_height, margin:margin + map_width] = tiles

    draw_text(page, margin, margin,
              f"Static IR drop at {args.load:g} x full load, worse of VDD and VSS in each {args.tile:g} um tile, north up")

    # supply taps, white for VDD and magenta for VSS, shaped by layer
    inks = {"VDD": (WHITE, BLACK), "VSS": (MAGENTA, BLACK)}
    for net, layer, x, y in taps:
        tap_row = map_top + map_height - 1 - int(y / args.tile * args.scale)
        tap_column = margin + int(x / args.tile * args.scale)
        draw_tap(page, tap_row, tap_column, layers.index(layer), *inks[net])
    for number, entries_in_row in enumerate(legend_rows):
        top = legend_top + number * (line + 6)
        for net, layer, label, offset in entries_in_row:
            left = margin + offset
            centre = top + 7 * TEXT_SIZE // 2
            if layer:
                draw_tap(page, centre, left + TAP_SIZE + 1, layers.index(layer), *inks[net])
            else:
                page[centre - TAP_SIZE - 1:centre + TAP_SIZE + 2, left:left + 2 * TAP_SIZE + 3] = BLACK
            draw_text(page, left + 2 * TAP_SIZE + 8, top, label)

    # colour bar, labelled in mV and in percent of the supply
    page[bar_top:bar_top + bar_height, margin:margin + map_width] = colour(np.linspace(0.0, 1.0, map_width))[None]
    step = nice_step(1000 * worst)
    ticks = [(value / 1000, f"{value:g} mV", f"{100 * value / 1000 / args.supply:.2f}%")
             for value in np.arange(0.0, 1000 * worst, step)]
    end_labels = (f"{1000 * worst:.2f} mV", f"{100 * worst / args.supply:.3f}%")
    end_room = max(text_width(label) for label in end_labels) + 12
    ticks = [tick for tick in ticks if (worst - tick[0]) / worst * map_width > end_room]
    ticks.append((worst, *end_labels))
    for drop, millivolts, percent in ticks:
        x = margin + min(int(round(drop / worst * (map_width - 1))), map_width - 1)
        page[bar_top - 4:bar_top + bar_height + 4, x:x + 2] = BLACK
        for number, label in enumerate((millivolts, percent)):
            left = min(max(x - text_width(label) // 2, margin), margin + map_width - text_width(label))
            draw_text(page, left, labels_top + number * line, label)
    draw_text(page, margin, caption_top,
              f"Drop in mV and in % of the {args.supply:g} V supply, limit {1000 * limit:.2f} mV ({args.limit_pct:g}%)")
    write_png(args.png, np.ascontiguousarray(page))

    worst_power = power_drop.max()
    worst_ground = ground_drop.max()
    at = points[np.argmax(drops)]
    passed = worst <= limit
    lines = [
        f"load {args.load:g} times the workload's, supply {args.supply:g} V, limit {args.limit_pct:g}% ({1000 * limit:.2f} mV)",
        f"VDD worst drop {1000 * worst_power:.2f} mV ({100 * worst_power / args.supply:.3f}%), {len(power)} pins",
        f"VSS worst rise {1000 * worst_ground:.2f} mV ({100 * worst_ground / args.supply:.3f}%), {len(ground)} pins",
        f"worst at ({at[0]:.1f}, {at[1]:.1f}) um",
        f"map {args.png}: {args.tile:g} um tiles, colour from 0 (blue) to the worst (red), pinless tiles black, "
        f"{len(taps)} supply taps from {args.config}",
        f"{'PASS' if passed else 'FAIL'} ir map: worst {100 * worst / args.supply:.3f}% at {args.load:g} times load, at most {args.limit_pct:g}%",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
