#!/usr/bin/env python3
"""Feed points of the chip ring's supply taps on the block's straps.

Each supply net gets three taps on the south edge, at a sixth, a half and
five sixths of the die's width, and two on the west edge, at a quarter and
three quarters of its height. A south tap lands on the south end of the
TopMetal1 strap nearest its position, a west tap on the west end of the
nearest TopMetal2 strap. The points are printed as the power sources of the
sign-off configuration, or, with --check, compared with that file.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
SOUTH_SHARES = (1 / 6, 1 / 2, 5 / 6)
WEST_SHARES = (1 / 4, 3 / 4)
TOLERANCE_UM = 0.01
# straps that end this close to the outermost one reach the edge
EDGE_REACH_UM = 2.0


def read_straps(def_path):
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    segment = re.compile(r"(?:ROUTED|NEW) (TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (max(values[0::2]), max(values[1::2]))
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif in_special and text.startswith("- "):
                name = text.split()[1]
                net = name if name in straps else None
            elif in_special and net:
                match = segment.search(text)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    for name, found in straps.items():
        if not any(strap[0] == "TopMetal1" for strap in found) or not any(strap[0] == "TopMetal2" for strap in found):
            sys.exit(f"{def_path}: net {name} has no TopMetal1 or TopMetal2 straps")
    return units, die, straps


def taps(units, die, straps):
    width, height = die
    points = {}
    for net in NETS:
        vertical = [strap for strap in straps[net] if strap[0] == "TopMetal1" and strap[2] == strap[4]]
        horizontal = [strap for strap in straps[net] if strap[0] == "TopMetal2" and strap[3] == strap[5]]
        south_end = min(min(strap[3], strap[5]) for strap in vertical)
        west_end = min(min(strap[2], strap[4]) for strap in horizontal)
        chosen = []
        reach = EDGE_REACH_UM * units
        reaching = [strap for strap in vertical if min(strap[3], strap[5]) <= south_end + reach]
        for share in SOUTH_SHARES:
            strap = min(reaching, key=lambda item: abs(item[2] - share * width))
            chosen.append(("TopMetal1", strap[2], min(strap[3], strap[5]) + strap[1] // 2))
        reaching = [strap for strap in horizontal if min(strap[2], strap[4]) <= west_end + reach]
        for share in WEST_SHARES:
            strap = min(reaching, key=lambda item: abs(item[3] - share * height))
            chosen.append(("TopMetal2", min(strap[2], strap[4]) + strap[1] // 2, strap[3]))
        points[net] = [(layer, x / units, y / units) for layer, x, y in chosen]
    return points


def toml_lines(points):
    lines = []
    for net in NETS:
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return lines


def read_configured(config_path):
    configured = {}
    pattern = re.compile(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]')
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$", line)
            if match:
                configured[match.group(1)] = [(layer, float(x), float(y)) for layer, x, y in pattern.findall(match.group(2))]
    return configured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="CONFIG")
    args = parser.parse_args()

    points = taps(*read_straps(args.def_file))
    if not args.check:
        print("\n".join(toml_lines(points)))
        return 0

    configured = read_configured(args.check)
    failed = False
    for net in NETS:
        given = configured.get(net)
        if given is None:
            print(f"FAIL {net}: no power sources in {args.check}")
            failed = True
            continue
        if len(given) != len(points[net]):
            print(f"FAIL {net}: {len(given)} sources configured, {len(points[net])} taps expected")
            failed = True
            continue
        for (layer, x, y), (want_layer, want_x, want_y) in zip(given, points[net]):
            close = layer == want_layer and abs(x - want_x) <= TOLERANCE_UM and abs(y - want_y) <= TOLERANCE_UM
            state = "ok  " if close else "FAIL"
            print(f"{state} {net} {layer} {x:.3f} {y:.3f}, tap on the strap at {want_layer} {want_x:.3f} {want_y:.3f}")
            failed |= not close
    print("POWER TAPS FAIL" if failed else "POWER TAPS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
