#!/usr/bin/env python3
import argparse
import os
import re
import sys


class ViewError(Exception):
    pass


def die_polygon(def_path):
    # DIEAREA of the DEF in microns, as a list of points
    units = None
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                if units is None:
                    raise ViewError(f"{def_path}: DIEAREA before UNITS")
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not text.endswith(";") or len(pairs) < 2:
                    raise ViewError(f"{def_path}: line {number}: DIEAREA can't be read")
                points = [(int(x) / units, int(y) / units) for x, y in pairs]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            elif text.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise ViewError(f"{def_path}: no DIEAREA")


def rectangles(points):
    # a rectilinear polygon cut into vertical slabs, equal neighbours joined
    edges = list(zip(points, points[1:] + points[:1]))
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            raise ViewError(f"die edge ({x0}, {y0}) to ({x1}, {y1}) is not horizontal or vertical")
    xs = sorted({x for x, _ in points})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(y0 for (x0, y0), (x1, y1) in edges
                           if y0 == y1 and min(x0, x1) < middle < max(x0, x1))
        spans = list(zip(crossings[::2], crossings[1::2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, bottom, right, top) for left, right, spans in slabs for bottom, top in spans]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rewrite(lef_path, def_path, macro):
    points = die_polygon(def_path)
    x0 = min(x for x, _ in points)
    y0 = min(y for _, y in points)
    points = [(round(x - x0, 3), round(y - y0, 3)) for x, y in points]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    pieces = rectangles(points)
    box = (0.0, 0.0, width, height)

    with open(lef_path) as handle:
        lines = handle.read().split("\n")

    # the macro, its SIZE and its OBS block
    try:
        start = lines.index(f"MACRO {macro}")
        end = lines.index(f"END {macro}", start)
    except ValueError:
        raise ViewError(f"{lef_path}: no MACRO {macro} with its END")
    size = None
    obs_start = obs_end = None
    pin_rects = []
    pin = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise ViewError(f"{lef_path}: line {index + 1}: SIZE can't be read")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
            raise ViewError(f"{lef_path}: line {index + 1}: ORIGIN other than 0 0")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "RECT" and pin is not None:
            if len(words) != 6 or words[5] != ";":
                raise ViewError(f"{lef_path}: line {index + 1}: pin {pin}: RECT can't be read")
            pin_rects.append((pin, tuple(float(word) for word in words[1:5])))
        elif words[0] in ("POLYGON", "VIA") and pin is not None:
            raise ViewError(f"{lef_path}: line {index + 1}: pin {pin}: {words[0]} can't be read")
        elif words[0] == "OBS":
            obs_start = index
        elif words[0] == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
            obs_end = index
    if size is None:
        raise ViewError(f"{lef_path}: macro {macro} has no SIZE")
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        raise ViewError(f"{lef_path}: SIZE {number(size[0])} BY {number(size[1])} differs from the "
                        f"die's bounding box {number(width)} BY {number(height)} in {def_path}")
    if obs_start is None or obs_end is None:
        raise ViewError(f"{lef_path}: macro {macro} has no OBS block")

    # every layer must be obstructed over exactly the bounding box
    layers = []
    for index in range(obs_start + 1, obs_end):
        words = lines[index].split()
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layers.append([words[1], []])
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layers:
            layers[-1][1].append(tuple(float(word) for word in words[1:5]))
        else:
            raise ViewError(f"{lef_path}: line {index + 1}: OBS statement can't be read: {lines[index].strip()}")
    if not layers:
        raise ViewError(f"{lef_path}: OBS names no layer")
    for name, rects in layers:
        if len(rects) != 1 or any(abs(a - b) > 0.001 for a, b in zip(rects[0], box)):
            raise ViewError(f"{lef_path}: OBS on {name} is not one rectangle over the bounding box")

    # pins must lie on the L, the notch's edges included
    for name, rect in pin_rects:
        inside = sum(area(overlap(rect, piece)) for piece in pieces)
        if abs(inside - area(rect)) > 1e-6:
            raise ViewError(f"{lef_path}: pin {name} shape {' '.join(number(v) for v in rect)} leaves the die's outline")

    obs = ["  OBS"]
    for name, _ in layers:
        obs.append(f"    LAYER {name} ;")
        obs.extend(f"     RECT  {' '.join(number(v) for v in piece)} ;" for piece in pieces)
    lines[obs_start:obs_end] = obs

    temporary = lef_path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, lef_path)
    return layers, pieces, width, height, len(pin_rects)


def main():
    parser = argparse.ArgumentParser(description="cut the obstructions of a LEF abstract to the die's outline in a DEF")
    parser.add_argument("lef", help="LEF abstract, rewritten in place")
    parser.add_argument("def_file", metavar="def", help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--macro", default="bmr")
    arguments = parser.parse_args()
    try:
        layers, pieces, width, height, pins = rewrite(arguments.lef, arguments.def_file, arguments.macro)
    except (OSError, ValueError, ViewError) as error:
        print(f"FAIL lef obstructions: {error}")
        return 1
    shapes = ", ".join(f"({number(a)}, {number(b)}) to ({number(c)}, {number(d)})" for a, b, c, d in pieces)
    print(f"lef obstructions: {len(layers)} layers cut from the bounding box {number(width)} x {number(height)} "
          f"to {len(pieces)} rectangles: {shapes}; {pins} pin shapes on the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
