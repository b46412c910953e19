#!/usr/bin/env python3
"""Picture of a routed block with its spare clusters, the clusters that a
change used, the decap density and the changed nets' wires, as a PNG.
Colours: decap density from dark to bright green (per 20 um tile), macros
blue, unused clusters yellow, used clusters red, changed wires magenta."""
import argparse
import csv
import re
import struct
import sys
import zlib

TILE_UM = 20.0
MACRO_SIZES = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
DECAP_AREA = {"sg13g2_decap_8": 8, "sg13g2_decap_4": 4}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spares", help="spare list with a column 'used'")
    parser.add_argument("png")
    parser.add_argument("--nets", help="changed nets, one a line, drawn in magenta")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    wanted = set()
    if arguments.nets:
        wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
    units = None
    die = None
    components = []
    wires = []
    section = None
    current = None
    with open(arguments.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
                die = points
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
                if match:
                    components.append((words[1], words[2], int(match.group(1)), int(match.group(2))))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                if current in wanted:
                    for match in re.finditer(r"(?:ROUTED|NEW) \w+((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", text):
                        x = y = None
                        path = []
                        for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(1)):
                            x = x if px == "*" else int(px)
                            y = y if py == "*" else int(py)
                            path.append((x, y))
                        wires.extend(zip(path, path[1:]))
    if not units or not die or not components:
        print(f"SPARE PICTURE FAIL: {arguments.def_file} has no units, die or components")
        return 1
    spares = list(csv.DictReader(open(arguments.spares)))
    if not spares or "used" not in spares[0]:
        print(f"SPARE PICTURE FAIL: {arguments.spares} has no column 'used'")
        return 1

    die_x = max(x for x, _ in die) / units
    die_y = max(y for _, y in die) / units
    width = arguments.width
    scale = width / die_x
    height = int(die_y * scale) + 1
    pixels = bytearray(width * height * 3)

    def box(x0, y0, x1, y1, colour):
        px0, px1 = int(x0 * scale), min(width - 1, int(x1 * scale))
        py0, py1 = int((die_y - y1) * scale), min(height - 1, int((die_y - y0) * scale))
        for py in range(max(0, py0), py1 + 1):
            start = (py * width + max(0, px0)) * 3
            for px in range(max(0, px0), px1 + 1):
                pixels[start:start + 3] = bytes(colour)
                start += 3

    # outline: the L in dark grey
    inside = [(x / units, y / units) for x, y in die]
    xs = sorted({x for x, _ in inside})
    ys = sorted({y for _, y in inside})
    def in_polygon(x, y):
        crossings = 0
        for (ax, ay), (bx, by) in zip(inside, inside[1:] + inside[:1]):
            if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
                crossings += 1
        return crossings % 2 == 1
    for index in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            if in_polygon((xs[index] + xs[index + 1]) / 2, (ys[row] + ys[row + 1]) / 2):
                box(xs[index], ys[row], xs[index + 1], ys[row + 1], (40, 40, 40))

    # decap density by tile
    density = {}
    for name, master, x, y in components:
        if master in DECAP_AREA:
            key = (int(x / units / TILE_UM), int(y / units / TILE_UM))
            density[key] = density.get(key, 0) + DECAP_AREA[master]
    top = max(density.values()) if density else 1
    for (tx, ty), value in density.items():
        level = 60 + int(195 * value / top)
        box(tx * TILE_UM, ty * TILE_UM, (tx + 1) * TILE_UM, (ty + 1) * TILE_UM, (0, level, 0))

    for name, master, x, y in components:
        if master in MACRO_SIZES:
            w, h = MACRO_SIZES[master]
            box(x / units, y / units, x / units + w, y / units + h, (40, 60, 160))

    clusters = {}
    for row in spares:
        entry = clusters.setdefault(row["cluster"], [[], False])
        entry[0].append((float(row["x_um"]), float(row["y_um"])))
        entry[1] |= row["used"] == "yes"
    for name, (places, used) in clusters.items():
        cx = sum(x for x, _ in places) / len(places)
        cy = sum(y for _, y in places) / len(places)
        size = 14.0 if used else 10.0
        box(cx - size, cy - size, cx + size, cy + size, (230, 30, 30) if used else (230, 210, 40))

    for (x0, y0), (x1, y1) in wires:
        box(min(x0, x1) / units - 1, min(y0, y1) / units - 1, max(x0, x1) / units + 1, max(y0, y1) / units + 1, (255, 0, 255))

    write_png(arguments.png, width, height, pixels)
    used = sum(1 for _, flag in clusters.values() if flag)
    print(f"spare picture: {len(clusters)} clusters, {used} used, {len(density)} decap tiles, {len(wires)} wire segments drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
