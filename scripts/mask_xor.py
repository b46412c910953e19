#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import default_layer_properties, layer_names, layer_order, read_layout  # noqa: E402

ALLOWED = "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4"
MAX_WRITTEN = 10000


def allowed_layers(entries, names, present):
    allowed = set()
    for entry in filter(None, (item.strip() for item in entries.split(","))):
        if re.fullmatch(r"\d+/\d+", entry):
            allowed.add(entry)
            continue
        matched = {key for key, name in names.items() if entry in (name, name.split(".")[0])}
        if not matched:
            raise RuntimeError("allowed layer %s is not in the kit's layer properties" % entry)
        allowed |= matched
    return allowed & present


def present_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            layers["%d/%d" % (info.layer, info.datatype)] = index
    return layers


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s: %d top cells (%s), one expected"
                           % (path, len(tops), " ".join(cell.name for cell in tops)))
    return tops[0]


def placed_shapes(layout, layers):
    children = collections.defaultdict(collections.Counter)
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            children[cell.cell_index()][instance.cell_index] += instance.size()
    counts = {}
    for key, index in layers.items():
        flat = {}
        for cell_index in layout.each_cell_bottom_up():
            flat[cell_index] = layout.cell(cell_index).shapes(index).size() + sum(
                placed * flat[child] for child, placed in children[cell_index].items())
        counts[key] = sum(flat[top.cell_index()] for top in layout.top_cells())
    return counts


def has_texts(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def layer_shapes(layout, top, index, store):
    if index is None:
        return db.Region(), db.Region()
    region = db.Region(top.begin_shapes_rec(index), store)
    marks = db.Region()
    if has_texts(layout, index):
        # texts become 2 dbu squares that carry the string, and are compared
        # only with squares of the same string
        marks = db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")
    return region, marks


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer that may not change.")
    parser.add_argument("new", help="the GDS of the ECO")
    parser.add_argument("base", help="the GDS of the base layout")
    parser.add_argument("--allow", default=ALLOWED,
                        help="layers that may change: kit names (every purpose), name.purpose or L/D (default %(default)s)")
    parser.add_argument("--layer-properties", default=default_layer_properties(),
                        help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="text report")
    parser.add_argument("--out", help="folder for mask_xor.gds, written when an XOR is not empty")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        failed = compare(args, say)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        say("FAIL mask xor: %s" % error)
        failed = True
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


def compare(args, say):
    names = layer_names(args.layer_properties)
    new, base = read_layout(args.new), read_layout(args.base)
    if abs(new.dbu - base.dbu) > 1e-12:
        raise RuntimeError("database units differ: %g and %g um" % (new.dbu, base.dbu))
    new_top, base_top = single_top(new, args.new), single_top(base, args.base)
    if new_top.name != base_top.name:
        say("note: top cells %s and %s" % (new_top.name, base_top.name))

    new_layers, base_layers = present_layers(new), present_layers(base)
    keys = sorted(set(new_layers) | set(base_layers), key=layer_order)
    allowed = allowed_layers(args.allow, names, set(keys))
    new_placed, base_placed = placed_shapes(new, new_layers), placed_shapes(base, base_layers)

    store = db.DeepShapeStore()
    store.threads = args.threads

    differences = db.Layout()
    differences.dbu = new.dbu
    difference_top = differences.create_cell("mask_xor")

    compared, failed, skipped = 0, [], []
    for key in keys:
        label = "%s %s" % (names.get(key, "-"), key)
        if key in allowed:
            skipped.append(label)
            continue
        compared += 1

        new_region, new_marks = layer_shapes(new, new_top, new_layers.get(key), store)
        base_region, base_marks = layer_shapes(base, base_top, base_layers.get(key), store)
        xor = new_region ^ base_region
        same = db.PropertyConstraint.SamePropertiesConstraint
        text_xor = new_marks.not_(base_marks, same) + base_marks.not_(new_marks, same)

        figures = "%d and %d shapes" % (new_placed.get(key, 0), base_placed.get(key, 0))
        if key not in new_layers or key not in base_layers:
            say("FAIL %s: %s, in %s only" % (label, figures, args.new if key in new_layers else args.base))
        elif xor.is_empty() and text_xor.is_empty():
            say("PASS %s: %s, XOR empty" % (label, figures))
            continue
        else:
            say("FAIL %s: %s, XOR %d polygons of %.6f um2 and %d texts"
                % (label, figures, xor.count(), xor.area() * new.dbu ** 2, text_xor.count()))
        failed.append(label)

        target = difference_top.shapes(differences.layer(db.LayerInfo(*layer_order(key))))
        for number, polygon in enumerate(xor.each()):
            if number == MAX_WRITTEN:
                say("note: %s: first %d polygons of the XOR written" % (label, MAX_WRITTEN))
                break
            target.insert(polygon)
        for number, mark in enumerate(text_xor.each()):
            if number == MAX_WRITTEN:
                break
            target.insert(db.Text(mark.property("text"), db.Trans(mark.bbox().center())))

    if skipped:
        say("note: %d layers allowed to change, not compared: %s" % (len(skipped), ", ".join(skipped)))
    if failed and args.out:
        os.makedirs(args.out, exist_ok=True)
        path = os.path.join(args.out, "mask_xor.gds")
        differences.write(path)
        say("note: differences written to %s" % path)
    if failed:
        say("FAIL mask xor: %d of %d layers differ: %s" % (len(failed), compared, ", ".join(failed)))
        return True
    say("PASS mask xor: %d layers compared, every XOR empty" % compared)
    return False


if __name__ == "__main__":
    sys.exit(main())
