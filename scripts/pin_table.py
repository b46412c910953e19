#!/usr/bin/env python3
import argparse
import fnmatch
import sys

INTERFACES = (
    ("current stream", ("cur_*",)),
    ("reference stream", ("ref_*",)),
    ("output stream", ("out_*",)),
    ("register port", ("reg_*",)),
    ("clock and reset", ("clk", "rst_n")),
    ("scan and test", ("scan_in*", "scan_out*", "scan_en", "test_mode")),
    ("test access port", ("tck", "tms", "tdi", "tdo", "trst_n")),
)
CLOCKS_AND_RESETS = ("clk", "rst_n", "reg_clk", "reg_rst_n", "tck", "trst_n")

# shape corner (x, y) in the pin's frame to the die's frame, by orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(handle, first_line):
    # tokens of one section, split at the semicolons, up to its END line
    tokens = []
    number = first_line
    for line in handle:
        number += 1
        text = line.split("#", 1)[0].strip()
        if text.startswith("END PINS"):
            if tokens:
                raise DefError(f"line {number}: statement without ';' before END PINS")
            return
        for token in text.split():
            if token == ";":
                yield number, tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield number, tokens
                tokens = []
            else:
                tokens.append(token)
    raise DefError("no END PINS")


def point(tokens, index, number):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"line {number}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"line {number}: coordinates '{tokens[index + 1]} {tokens[index + 2]}' are not integers")


def parse_pin(tokens, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"line {number}: not a pin statement: '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "special": False, "use": "SIGNAL", "ports": []}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"line {number}: pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index, number)
            high, index = point(tokens, index, number)
            pin["ports"][-1]["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not pin["ports"]:
                raise DefError(f"line {number}: pin {pin['name']}: placed before any shape")
            place, index = point(tokens, index, number)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in TURNS:
                raise DefError(f"line {number}: pin {pin['name']}: orientation '{orientation}' unknown")
            index += 1
            pin["ports"][-1]["place"] = (place, orientation)
        else:
            raise DefError(f"line {number}: pin {pin['name']}: '+ {keyword}' can't be read")
    if "net" not in pin:
        raise DefError(f"line {number}: pin {pin['name']} has no NET")
    return pin


def read_def(path):
    units = None
    die = None
    pins = None
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            text = line.split("#", 1)[0].strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                while not text.endswith(";"):
                    extra = next(handle, None)
                    if extra is None:
                        raise DefError("DIEAREA without ';'")
                    number += 1
                    text += " " + extra.strip()
                corners = []
                tokens = text.replace(";", " ").split()
                index = 1
                while index < len(tokens):
                    corner, index = point(tokens, index, number)
                    corners.append(corner)
                die = corners
            elif text.startswith("PINS"):
                declared = int(text.split()[1])
                pins = [parse_pin(tokens, at) for at, tokens in statements(handle, number)]
                if len(pins) != declared:
                    raise DefError(f"PINS declares {declared} pins, {len(pins)} found")
                break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if not die:
        raise DefError("no DIEAREA")
    if pins is None:
        raise DefError("no PINS section")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, die, pins


def edges(die):
    # each side of the rectilinear outline with the direction that it faces
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    area = sum(die[i][0] * die[i - 1][1] - die[i - 1][0] * die[i][1] for i in range(len(die)))
    clockwise = area > 0
    found = []
    for i in range(len(die)):
        (x0, y0), (x1, y1) = die[i - 1], die[i]
        if x0 == x1:
            going_up = y1 > y0
            faces = "west" if going_up == clockwise else "east"
            outer = x0 == (min(xs) if faces == "west" else max(xs))
            found.append({"axis": "y", "at": x0, "span": sorted((y0, y1)), "faces": faces, "outer": outer})
        elif y0 == y1:
            going_right = x1 > x0
            faces = "north" if going_right == clockwise else "south"
            outer = y0 == (max(ys) if faces == "north" else min(ys))
            found.append({"axis": "x", "at": y0, "span": sorted((x0, x1)), "faces": faces, "outer": outer})
        else:
            raise DefError(f"DIEAREA side from {die[i - 1]} to {die[i]} is not rectilinear")
    return found


def edge_name(edge):
    if edge["outer"]:
        return f"{edge['faces']} edge"
    opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}[edge["faces"]]
    return f"{opposite} side of the notch"


def place_pin(pin, die_edges, units):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        (px, py), orientation = port["place"]
        for layer, low, high in port["shapes"]:
            a = TURNS[orientation](*low)
            b = TURNS[orientation](*high)
            shapes.append((layer, min(a[0], b[0]) + px, min(a[1], b[1]) + py, max(a[0], b[0]) + px, max(a[1], b[1]) + py))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    placed = []
    for layer, x0, y0, x1, y1 in shapes:
        touching = []
        for edge in die_edges:
            if edge["axis"] == "y":
                on_line = edge["at"] in (x0, x1)
                inside = edge["span"][0] <= y0 and y1 <= edge["span"][1]
                along = (y0 + y1) / 2
            else:
                on_line = edge["at"] in (y0, y1)
                inside = edge["span"][0] <= x0 and x1 <= edge["span"][1]
                along = (x0 + x1) / 2
            if on_line and inside:
                touching.append((edge, along))
        if len(touching) != 1:
            where = f"({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f})"
            raise DefError(f"pin {pin['name']} on {layer} at {where} lies on {len(touching)} edges of the die, 1 expected")
        edge, along = touching[0]
        placed.append((edge_name(edge), edge["axis"], layer, along / units, (x1 - x0) / units, (y1 - y0) / units))
    return placed


def interface_of(name):
    for label, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    raise DefError(f"port {name} belongs to no interface")


def microns(value):
    return f"{value:,.2f}"


def pitch_text(positions):
    steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
    if not steps:
        return "single pin"
    if len(steps) == 1:
        return microns(steps[0])
    return f"{microns(steps[0])} to {microns(steps[-1])}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of bmr by interface, from a placed or routed DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        die_edges = edges(die)
        groups = {}
        single = {}
        for pin in pins:
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            label = interface_of(pin["name"])
            for edge, axis, layer, along, width, height in place_pin(pin, die_edges, units):
                key = (label, edge, axis, layer)
                groups.setdefault(key, {"names": set(), "positions": [], "sizes": set()})
                groups[key]["names"].add(pin["name"])
                groups[key]["positions"].append(along)
                groups[key]["sizes"].add((width, height))
                if pin["name"] in CLOCKS_AND_RESETS:
                    single[pin["name"]] = (edge, axis, layer, along)
        missing = [name for name in CLOCKS_AND_RESETS if name not in single]
        if missing:
            raise DefError(f"no pin for {', '.join(missing)}")
    except (OSError, DefError, IndexError, ValueError, StopIteration) as error:
        print(f"FAIL pin table: {args.def_file}: {error}", file=sys.stderr)
        return 1

    order = [label for label, _ in INTERFACES]
    rows = []
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[3])):
        label, edge, axis, layer = key
        group = groups[key]
        positions = sorted(group["positions"])
        sizes = ", ".join(f"{microns(w)} x {microns(h)}" for w, h in sorted(group["sizes"]))
        rows.append([label, str(len(group["names"])), edge, layer,
                     f"{axis} {microns(positions[0])} to {microns(positions[-1])}", pitch_text(positions), sizes])
    header = ["Interface", "Pins", "Edge", "Layer", "Centres (um)", "Pitch (um)", "Pin, x by y (um)"]
    lines = list_table("Signal pins", header, rows, (16, 6, 16, 10, 22, 10, 14))

    rows = []
    for name in CLOCKS_AND_RESETS:
        edge, axis, layer, along = single[name]
        rows.append([name, edge, layer, f"{axis} {microns(along)}"])
    lines.append("")
    lines.extend(list_table("Clock and reset pins", ["Port", "Edge", "Layer", "Centre (um)"], rows, (20, 30, 20, 30)))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
