#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter

HEADER = ["instance", "cell", "cluster", "x_um", "y_um"]
TURNED = ("E", "W", "FE", "FW")
ORIENTATIONS = ("N", "S", "FN", "FS") + TURNED


class InputError(Exception):
    pass


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        return None
    return os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", *parts)


def sequential_cells(path):
    # cells with an ff or latch group of their own, which leaves out the clock gates
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r'"[^"]*"', '""', text)
    stack = []
    cells = set()
    found = set()
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                raise InputError(f"{path}: unbalanced '}}' at offset {match.start()}")
            stack.pop()
            continue
        group = match.group(1) or ""
        argument = (match.group(2) or "").strip()
        if group == "cell" and len(stack) == 1:
            cells.add(argument)
        elif group in ("ff", "latch") and len(stack) == 2 and stack[1][0] == "cell":
            found.add(stack[1][1])
        stack.append((group, argument))
    if stack:
        raise InputError(f"{path}: {len(stack)} groups not closed")
    if not cells or not found:
        raise InputError(f"{path}: {len(cells)} cells, {len(found)} of them sequential")
    return found


def cell_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro and macro not in sizes:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: macro {macro}: bad SIZE line '{line.strip()}'")
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise InputError(f"{path}: no macro with a SIZE")
    return sizes


def read_components(path):
    units = None
    components = {}
    declared = None
    ended = False
    with open(path, "rb") as handle:
        lines = (raw.decode("latin-1").split("#", 1)[0].strip() for raw in handle)
        for text in lines:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3].rstrip(";"))
            elif text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                tokens = []
                for text in lines:
                    if text.startswith("END COMPONENTS"):
                        break
                    tokens.extend(text.split())
                    if tokens and tokens[-1].endswith(";"):
                        tokens[-1] = tokens[-1][:-1]
                        if not tokens[-1]:
                            tokens.pop()
                        name, component = parse_component(tokens)
                        components[name] = component
                        tokens = []
                else:
                    raise InputError(f"{path}: no END COMPONENTS")
                if tokens:
                    raise InputError(f"{path}: component statement without ';' before END COMPONENTS")
            elif text.startswith("END DESIGN"):
                ended = True
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} found")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the DEF is cut short")
    for component in components.values():
        if component["place"] is not None:
            (x, y), orientation = component["place"]
            component["place"] = ((x / units, y / units), orientation)
    return components


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"not a component statement: '{' '.join(tokens[:8])}'")
    component = {"master": tokens[2], "place": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"component {tokens[1]}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTATIONS:
                raise InputError(f"component {tokens[1]}: bad placement '{' '.join(tokens[index:index + 5])}'")
            component["place"] = ((int(tokens[index + 1]), int(tokens[index + 2])), tokens[index + 4])
            index += 5
        elif keyword == "UNPLACED":
            pass
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 1
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"component {tokens[1]}: '+ {keyword}' can't be read")
    return tokens[1], component


def read_spares(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [column.strip() for column in rows[0]] if rows else []
    # a change's list marks the spares that it used in a last column
    if header not in (HEADER, HEADER + ["used"]):
        raise InputError(f"{path}: header is not '{','.join(HEADER)}' with or without 'used'")
    spares = []
    seen = set()
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(header):
            raise InputError(f"{path} line {number}: {len(row)} fields, {len(header)} expected")
        used = len(header) > len(HEADER) and row[len(HEADER)].strip()
        if used not in (False, "yes", "no"):
            raise InputError(f"{path} line {number}: used is '{used}', not yes or no")
        instance, cell, cluster = (value.strip() for value in row[:3])
        try:
            x, y = float(row[3]), float(row[4])
        except ValueError:
            raise InputError(f"{path} line {number}: position '{row[3]},{row[4]}' is not a number")
        if not instance or not cell or not cluster:
            raise InputError(f"{path} line {number}: empty field")
        if instance in seen:
            raise InputError(f"{path} line {number}: instance {instance} listed twice")
        seen.add(instance)
        spares.append({"instance": instance, "cell": cell, "cluster": cluster, "x": x, "y": y, "used": used == "yes"})
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return spares


def footprint(sizes, master, orientation):
    if master not in sizes:
        raise InputError(f"cell {master} is not in the LEF")
    width, height = sizes[master]
    return (height, width) if orientation in TURNED else (width, height)


def main():
    parser = argparse.ArgumentParser(description="Distance from every register of a DEF to the nearest spare cluster.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="CSV: instance,cell,cluster,x_um,y_um")
    parser.add_argument("--limit", type=float, default=210.0, help="um")
    parser.add_argument("--report", help="write every register's distance to this file")
    parser.add_argument("--liberty", default=kit_file("lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--lef", default=kit_file("lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--no-instances", action="store_true",
                        help="trial only: the listed spares need not exist in the DEF")
    args = parser.parse_args()

    problems = []
    try:
        if not args.liberty or not args.lef:
            raise InputError("PDK_ROOT is not set and --liberty or --lef is not given")
        sequential = sequential_cells(args.liberty)
        sizes = cell_sizes(args.lef)
        spares = read_spares(args.spares)
        components = read_components(args.def_file)

        # spares against the DEF
        by_plain_name = {name.replace("\\", ""): name for name in components}
        clusters = {}
        for spare in spares:
            orientation = "N"
            if not args.no_instances:
                name = by_plain_name.get(spare["instance"].replace("\\", ""))
                component = components.get(name)
                if component is None:
                    problems.append(f"spare {spare['instance']} is not in the DEF")
                    continue
                if component["master"] != spare["cell"]:
                    problems.append(f"spare {spare['instance']} is {component['master']} in the DEF, {spare['cell']} in the list")
                    continue
                if component["place"] is None:
                    problems.append(f"spare {spare['instance']} is not placed in the DEF")
                    continue
                (x, y), orientation = component["place"]
                if abs(x - spare["x"]) > 0.005 or abs(y - spare["y"]) > 0.005:
                    problems.append(f"spare {spare['instance']} is at ({x:.3f}, {y:.3f}) in the DEF, "
                                    f"({spare['x']:.3f}, {spare['y']:.3f}) in the list")
                    continue
            if spare["used"]:
                continue
            width, height = footprint(sizes, spare["cell"], orientation)
            box = clusters.setdefault(spare["cluster"], [math.inf, math.inf, -math.inf, -math.inf, 0])
            box[0] = min(box[0], spare["x"])
            box[1] = min(box[1], spare["y"])
            box[2] = max(box[2], spare["x"] + width)
            box[3] = max(box[3], spare["y"] + height)
            box[4] += 1
        if not clusters:
            raise InputError("no cluster left to measure from")
        points = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in clusters.items()}

        # registers and their nearest cluster
        spare_names = {spare["instance"].replace("\\", "") for spare in spares}
        registers = []
        for name, component in components.items():
            if component["master"] not in sequential or name.replace("\\", "") in spare_names:
                continue
            if component["place"] is None:
                problems.append(f"register {name} is not placed")
                continue
            (x, y), orientation = component["place"]
            width, height = footprint(sizes, component["master"], orientation)
            centre = (x + width / 2, y + height / 2)
            distance, cluster = min((math.dist(centre, point), cluster) for cluster, point in points.items())
            registers.append((distance, name, component["master"], centre, cluster))
        if not registers:
            raise InputError(f"{args.def_file}: no register of the Liberty's sequential cells")
    except (OSError, InputError, ValueError, IndexError) as error:
        for line in problems:
            print(line)
        print(f"spare distance not measured: {error}")
        print("SPARE DISTANCE FAIL: not measured")
        return 1

    registers.sort(key=lambda entry: (-entry[0], entry[1]))
    over = [entry for entry in registers if entry[0] > args.limit]
    masters = Counter(entry[2] for entry in registers)
    by_cell = Counter(spare["cell"] for spare in spares)
    spare_flops = sum(count for cell, count in by_cell.items() if cell in sequential)

    lines = []
    if args.no_instances:
        lines.append("spare instances: not checked against the DEF (--no-instances, trial list)")
    else:
        lines.append(f"spare instances: {len(spares) - len([p for p in problems if p.startswith('spare ')])} of {len(spares)} in the DEF as listed")
    lines.extend(problems)
    lines.append(f"registers: {len(registers)} ({', '.join(f'{cell} {count}' for cell, count in sorted(masters.items()))})")
    lines.append(f"clusters: {len(clusters)}, spare cells: {len(spares)}, spare flops: {spare_flops}")
    lines.append(f"spare cells by cell: {', '.join(f'{cell} {count}' for cell, count in sorted(by_cell.items()))}")
    distance, name, master, centre, cluster = registers[0]
    lines.append(f"largest distance: {distance:.1f} um, {name} ({master}) at ({centre[0]:.1f}, {centre[1]:.1f}) to {cluster}")
    lines.append("farthest registers:")
    lines.append(f"  {'um':>7}  {'x':>8} {'y':>8}  {'cluster':<10} register")
    for distance, name, master, centre, cluster in registers[:10]:
        lines.append(f"  {distance:7.1f}  {centre[0]:8.1f} {centre[1]:8.1f}  {cluster:<10} {name} ({master})")
    if over or problems:
        failures = [f"{len(over)} registers over {args.limit:g} um"]
        if problems:
            failures.append(f"{len(problems)} spare cells or registers not as listed or not placed")
        lines.append(f"SPARE DISTANCE FAIL: {', '.join(failures)}")
    else:
        lines.append(f"SPARE DISTANCE PASS: {len(registers)} registers within {args.limit:g} um of {len(clusters)} clusters")
    print("\n".join(lines))

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n\nclusters (centre of the cells' bounding box, um):\n")
            for cluster in sorted(points):
                handle.write(f"  {cluster:<10} {points[cluster][0]:8.1f} {points[cluster][1]:8.1f}  {clusters[cluster][4]} cells\n")
            handle.write("\nevery register, farthest first (um):\n")
            for distance, name, master, centre, cluster in registers:
                handle.write(f"  {distance:7.1f}  {centre[0]:8.1f} {centre[1]:8.1f}  {cluster:<10} {name} ({master})\n")
    return 1 if over or problems else 0


if __name__ == "__main__":
    sys.exit(main())
