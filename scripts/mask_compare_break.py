"""A copy of a GDS with three known changes, for a test of scripts/mask_compare.py."""

import argparse
import sys

import klayout.db as db

M2, M3, ACTIVE = (20, 0), (30, 0), (11, 0)


def uncovered(top, index, box, skip=None):
    """Part of box that no other shape of the flat layer covers."""
    others = db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    while not shapes.at_end():
        shape = shapes.shape()
        if not (skip is not None and shapes.cell_index() == top.cell_index() and shape == skip):
            others.insert(shape.polygon.transformed(shapes.trans()))
        shapes.next()
    return db.Region(box) - others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("broken")
    parser.add_argument("--top", default="einbeck_brs")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_compare_break: no cell {args.top} in {args.base}")
    die = top.bbox()
    micron = round(1 / layout.dbu)

    # M3: a 1 x 0.2 um rectangle where the layer is empty, searched along the middle of the die
    m3 = layout.layer(*M3)
    rectangle = None
    for step in range(400):
        x = die.left + die.width() // 4 + step * micron // 2
        candidate = db.Box(x, die.center().y, x + micron, die.center().y + micron // 5)
        if uncovered(top, m3, candidate).area() == candidate.area():
            rectangle = candidate
            break
    if rectangle is None:
        sys.exit("mask_compare_break: no free place for the M3 rectangle")
    top.shapes(m3).insert(rectangle)
    print(f"added M3 {rectangle.to_dtype(layout.dbu)}, {rectangle.area() * layout.dbu ** 2:.6f} um2")

    # M2: the first wire of the top cell that is at least half its own, since the router's
    # segments of one net overlap
    m2 = layout.layer(*M2)
    for shape in top.shapes(m2).each():
        alone = uncovered(top, m2, shape.bbox(), skip=shape)
        if 2 * alone.area() >= shape.area():
            print(f"removed M2 {shape.bbox().to_dtype(layout.dbu)}, "
                  f"{alone.area() * layout.dbu ** 2:.6f} um2 of it uncovered")
            top.shapes(m2).erase(shape)
            break
    else:
        sys.exit("mask_compare_break: no M2 wire to remove")

    # Active: one instance is flattened into the top cell, so that only its own shape goes
    active = layout.layer(*ACTIVE)
    removed = None
    for _ in range(50):
        instance = next((instance for instance in top.each_inst()
                         if not instance.cell.bbox_per_layer(active).empty()), None)
        if instance is None:
            break
        name = instance.cell.name
        box = instance.bbox()
        instance.flatten()
        layout.update()
        for shape in top.shapes(active).each_overlapping(box):
            if not uncovered(top, active, shape.bbox(), skip=shape).is_empty():
                removed = shape
                break
        if removed is not None:
            break
    if removed is None:
        sys.exit("mask_compare_break: no Active shape to remove")
    print(f"removed Active {removed.bbox().to_dtype(layout.dbu)} of a {name} instance, "
          f"{uncovered(top, active, removed.bbox(), skip=removed).area() * layout.dbu ** 2:.6f} um2 uncovered")
    top.shapes(active).erase(removed)

    layout.write(args.broken)
    print(f"wrote {args.broken}")


if __name__ == "__main__":
    main()
