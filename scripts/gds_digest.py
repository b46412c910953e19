#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
RECORD_LINE = re.compile(r"^(\d+/\d+) (\S+) (\d+) (\d+) ([0-9a-f]{64})$")


def default_layer_properties():
    return os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYER_PROPERTIES)


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise RuntimeError("%s: no such file" % path)
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_text(shape):
    if shape.is_box():
        return "box %s" % shape.box
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon %s" % shape.polygon
    if shape.is_path():
        return "path %s" % shape.path
    if shape.is_text():
        return "text %s" % shape.text
    raise RuntimeError("unexpected shape: %s" % shape)


def sha256(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def layer_digests(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = "%d/%d" % (info.layer, info.datatype)

    # shapes of each cell
    own = {}
    for cell in layout.each_cell():
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            records = sorted(shape_text(shape) for shape in shapes.each())
            own[cell.cell_index(), index] = (len(records), sha256(records))

    # layers reached by each cell through its children
    reach = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        reached = {index for index in layers if (cell_index, index) in own}
        for child in cell.each_child_cell():
            reached |= reach[child]
        reach[cell_index] = reached

    # placements, grouped by parent and child.  The text of a placement starts
    # with the child's cell index, which depends on the reading order, so it
    # is cut off and the child is named instead.
    placements = {}
    for cell in layout.each_cell():
        groups = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            if not reach[child]:
                continue
            array = instance.cell_inst
            entry = groups.setdefault(child, [0, []])
            entry[0] += array.size()
            entry[1].append(str(array).split(" ", 1)[1])
        for child, (count, records) in groups.items():
            records.sort()
            placements[cell.cell_index(), child] = (count, len(records), sha256(records))

    # flat counts, bottom up
    flat = {}
    children = {}
    for (parent, child), entry in placements.items():
        children.setdefault(parent, []).append((child, entry[0]))
    for cell_index in layout.each_cell_bottom_up():
        for index in reach[cell_index]:
            count = own.get((cell_index, index), (0,))[0]
            for child, placed in children.get(cell_index, []):
                count += placed * flat.get((child, index), 0)
            flat[cell_index, index] = count

    name = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    cells = sorted(name, key=name.get)
    pairs = sorted(placements, key=lambda pair: (name[pair[0]], name[pair[1]]))
    tops = [cell.cell_index() for cell in layout.top_cells()]
    tops.sort(key=name.get)

    digests = {}
    for index, key in layers.items():
        records = ["dbu %.6g" % layout.dbu]
        shapes = 0
        for cell_index in cells:
            if (cell_index, index) in own:
                count, digest = own[cell_index, index]
                shapes += count
                records.append("cell %s %d %s" % (name[cell_index], count, digest))
        for parent, child in pairs:
            if index in reach[child]:
                count, _, digest = placements[parent, child]
                records.append("place %s %s %d %s" % (name[parent], name[child], count, digest))
        placed = 0
        for cell_index in tops:
            if index in reach[cell_index]:
                placed += flat[cell_index, index]
                records.append("top %s" % name[cell_index])
        if shapes:
            digests[key] = (shapes, placed, sha256(records))
    return digests


def layer_order(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


def write_record(path, source, names, out):
    digests = layer_digests(read_layout(path))
    if not digests:
        raise RuntimeError("%s: no shapes" % path)
    out.write("# generated by scripts/gds_digest.py write from %s\n" % source)
    out.write("# layer, name in the kit's layer properties, shapes in cells, shapes placed from the top cell, sha256\n")
    for key in sorted(digests, key=layer_order):
        shapes, placed, digest = digests[key]
        out.write("%s %s %d %d %s\n" % (key, names.get(key, "-"), shapes, placed, digest))


def read_record(path):
    layers = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = RECORD_LINE.match(line)
            if not match:
                raise RuntimeError("%s:%d: unparsed line: %s" % (path, number, line))
            key, _, shapes, placed, digest = match.groups()
            if key in layers:
                raise RuntimeError("%s:%d: layer %s given twice" % (path, number, key))
            layers[key] = (int(shapes), int(placed), digest)
    if not layers:
        raise RuntimeError("%s: no layer lines" % path)
    return layers


def check_record(path, record_path, names):
    expected = read_record(record_path)
    found = layer_digests(read_layout(path))
    differ = []
    for key in sorted(set(expected) | set(found), key=layer_order):
        label = "%s %s" % (names.get(key, "-"), key)
        if key not in found:
            differ.append("  %s: in the record only (%d shapes)" % (label, expected[key][0]))
        elif key not in expected:
            differ.append("  %s: in the GDS only (%d shapes)" % (label, found[key][0]))
        elif found[key] != expected[key]:
            old, new = expected[key], found[key]
            differ.append("  %s: shapes %d -> %d, placed %d -> %d, sha256 %s -> %s"
                          % (label, old[0], new[0], old[1], new[1], old[2][:16], new[2][:16]))
    if differ:
        print("FAIL gds digest: %d of %d layers of %s differ from %s"
              % (len(differ), len(set(expected) | set(found)), path, record_path))
        print("\n".join(differ))
        return 1
    print("PASS gds digest: %d layers of %s equal to %s" % (len(expected), path, record_path))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Per-layer digest of the shapes of a GDS.")
    parser.add_argument("--layer-properties", default=default_layer_properties(),
                        help="the kit's KLayout layer properties, for layer names")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="print the record of a GDS")
    write.add_argument("gds")
    write.add_argument("--source", help="what the header names as the source (default: the path)")
    check = commands.add_parser("check", help="compare a GDS with a record")
    check.add_argument("gds")
    check.add_argument("record")
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        print("note: no layer names, %s" % error, file=sys.stderr)
        names = {}

    try:
        if args.command == "write":
            write_record(args.gds, args.source or args.gds, names, sys.stdout)
            return 0
        return check_record(args.gds, args.record, names)
    except (RuntimeError, OSError) as error:
        print("FAIL gds digest: %s" % error, file=sys.stderr if args.command == "write" else sys.stdout)
        return 1


if __name__ == "__main__":
    sys.exit(main())
