#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

STEP = 10


def first_shape(cell, layer):
    for shape in cell.shapes(layer).each():
        return shape
    raise SystemExit("%s has no shape on layer %d/%d" % (cell.name, layer.layer, layer.datatype))


def activ_moved(layout):
    cell = layout.cell("sg13g2_inv_1")
    shape = first_shape(cell, layout.layer(1, 0))
    before = str(shape)
    shape.transform(db.Trans(STEP, 0))
    return "Activ 1/0 of sg13g2_inv_1: %s moved by %d dbu in x" % (before, STEP)


def topmetal1_moved(layout):
    cell = layout.top_cell()
    shape = first_shape(cell, layout.layer(126, 0))
    before = str(shape)
    shape.transform(db.Trans(0, STEP))
    return "TopMetal1 126/0 of %s: %s moved by %d dbu in y" % (cell.name, before, STEP)


def metal2_added(layout):
    cell = layout.top_cell()
    box = db.Box(0, 0, 200, 200).moved(cell.bbox().center())
    cell.shapes(layout.layer(10, 0)).insert(box)
    return "Metal2 10/0 of %s: box %s added" % (cell.name, box)


def metal3_moved(layout):
    cell = layout.top_cell()
    shape = first_shape(cell, layout.layer(30, 0))
    before = str(shape)
    shape.transform(db.Trans(0, STEP))
    return "Metal3 30/0 of %s: %s moved by %d dbu in y" % (cell.name, before, STEP)


def text_changed(layout):
    cell = layout.top_cell()
    shape = first_shape(cell, layout.layer(126, 25))
    before = str(shape)
    shape.text_string = shape.text_string + "X"
    return "TopMetal1 126/25 of %s: %s renamed to %s" % (cell.name, before, shape.text_string)


def layer_added(layout):
    cell = layout.top_cell()
    box = db.Box(0, 0, 200, 200).moved(cell.bbox().center())
    cell.shapes(layout.layer(5, 2)).insert(box)
    return "GatPoly.pin 5/2, a layer the layout does not have, in %s: box %s added" % (cell.name, box)


CASES = {
    "activ_moved": activ_moved,
    "layer_added": layer_added,
    "topmetal1_moved": topmetal1_moved,
    "metal2_added": metal2_added,
    "metal3_moved": metal3_moved,
    "text_changed": text_changed,
}


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a routed GDS, each with one change.")
    parser.add_argument("gds")
    parser.add_argument("out", help="folder for the copies")
    parser.add_argument("cases", nargs="*", default=sorted(CASES) + ["truncated"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for case in args.cases:
        path = os.path.join(args.out, case + ".gds")
        if case == "truncated":
            with open(args.gds, "rb") as source, open(path, "wb") as target:
                target.write(source.read(os.path.getsize(args.gds) // 2))
            print("%s: first half of %s" % (path, args.gds))
            continue
        layout = db.Layout()
        layout.read(args.gds)
        change = CASES[case](layout)
        layout.write(path)
        print("%s: %s" % (path, change))
    return 0


if __name__ == "__main__":
    sys.exit(main())
