#!/usr/bin/env python3
# ==============================================================================
# fill_shapes.py  Metal fill of a GDS as rectangles
# ==============================================================================

import argparse
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILLER = 22

# Fill keeps 0.42 um from metal (MFil.b)
SPACE = 0.42


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the fill of Metal1 to TopMetal1 of a GDS as rectangles "
                                                 "in database units, one line each: layer x1 y1 x2 y2")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--datatype", type=int, default=FILLER)
    parser.add_argument("--clear", metavar="BOXES",
                        help="leave out rectangles within --space of these boxes (layer x1 y1 x2 y2)")
    parser.add_argument("--space", type=float, default=SPACE, help="in um")
    return parser.parse_args()


def read_boxes(path):
    boxes = {name: db.Region() for name in METALS}
    for region in boxes.values():
        region.merged_semantics = False
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in boxes:
                sys.exit(f"fill_shapes: unreadable line in {path}: {line.rstrip()}")
            boxes[fields[0]].insert(db.Box(*(int(field) for field in fields[1:])))
    return boxes


def rectangles(region):
    for polygon in region.each_merged():
        if polygon.is_box():
            yield polygon.bbox()
            continue
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit(f"fill_shapes: a fill polygon at {polygon.bbox()} is not rectilinear")
            yield piece.bbox()


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_shapes: {arguments.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]

    # The ODB counts 1000 units to the micron, and the streamed GDS shares
    # its origin.
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"fill_shapes: the GDS unit is {layout.dbu} um, not 0.001")

    # A piece is cleared when a box comes closer than the spacing; one at
    # exactly the spacing stays.
    clear = read_boxes(arguments.clear) if arguments.clear else None
    reach = round(arguments.space / layout.dbu) - 1

    print(f"{'layer':<10} {'shapes':>10} {'rectangles':>11} {'area um2':>12} {'cleared':>8}")
    with open(arguments.output, "w") as output:
        for name, number in METALS.items():
            index = layout.find_layer(number, arguments.datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            count = 0
            cleared = 0
            pieces = db.Region()
            pieces.merged_semantics = False
            for box in rectangles(region):
                pieces.insert(box)
            if clear is not None:
                kept = pieces.not_interacting(clear[name].sized(reach))
                cleared = pieces.count() - kept.count()
                pieces = kept
            for polygon in pieces.each():
                box = polygon.bbox()
                output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
            print(f"{name:<10} {region.count():>10} {count:>11} {region.area() * layout.dbu ** 2:>12.0f} {cleared:>8}")


if __name__ == "__main__":
    main()
