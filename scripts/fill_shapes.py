#!/usr/bin/env python3
# ==============================================================================
# fill_shapes.py  Metal fill of a GDS as rectangles
# ==============================================================================

import argparse
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILLER = 22


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the fill of Metal1 to TopMetal1 of a GDS as rectangles "
                                                 "in database units, one line each: layer x1 y1 x2 y2")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--datatype", type=int, default=FILLER)
    return parser.parse_args()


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

    print(f"{'layer':<10} {'shapes':>10} {'rectangles':>11} {'area um2':>12}")
    with open(arguments.output, "w") as output:
        for name, number in METALS.items():
            index = layout.find_layer(number, arguments.datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            count = 0
            for box in rectangles(region):
                output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
            print(f"{name:<10} {region.count():>10} {count:>11} {region.area() * layout.dbu ** 2:>12.0f}")


if __name__ == "__main__":
    main()
