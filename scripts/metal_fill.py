#!/usr/bin/env python3
# ==============================================================================
# metal_fill.py  Metal fill of the block by the kit's filler
# ==============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

EDGE_SEAL = (39, 0)
BOUNDARY = (189, 4)
FILLER = 22
NO_FILL = 23

# Metal1 to Metal5 and TopMetal1 are filled, TopMetal2 is left to the chip.
FILLED = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
TOP_METAL2 = 134

# The SRAMs draw Metal1 to Metal4 and are characterized without fill.
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Fill keeps 3 um inside the outline. The chip's metal keeps its spacing
# from the block's obstructions, and the widest fill rule (TopMetal1 fill to
# TopMetal1, 3 um) then holds across the edge.
EDGE_MARGIN = 3.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fill Metal1 to TopMetal1 of a block GDS with the kit's filler.py")
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--macro", default="RM_IHPSG13_")
    parser.add_argument("--check", action="store_true", help="only check that the input is filled")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.output and arguments.work):
        parser.error("an output and --work are needed, or --check")
    return arguments


def shapes_of(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))


def read_block(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"metal_fill: {path} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    boundary = shapes_of(layout, top, *BOUNDARY)
    return layout, top, top.bbox() if boundary.is_empty() else boundary.bbox()


def main():
    arguments = parse_arguments()
    if arguments.check:
        layout, top, die = read_block(arguments.input)
        print(f"metal_fill: {arguments.input}")
        summary(layout, top, die)
        return
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # --------------------------------------------------------------------------
    # Block and keep-out markers
    # --------------------------------------------------------------------------

    layout, top, die = read_block(arguments.input)
    top_name = top.name
    taken = [EDGE_SEAL] + [(number, NO_FILL) for number in FILLED.values()] + \
            [(number, FILLER) for number in list(FILLED.values()) + [TOP_METAL2]]
    for layer, datatype in taken:
        if not shapes_of(layout, top, layer, datatype).is_empty():
            sys.exit(f"metal_fill: {arguments.input} already has shapes on {layer}/{datatype}")

    margin = round(EDGE_MARGIN / layout.dbu)

    # filler.py fills only the holes of a seal ring, so a temporary ring
    # frames the outline.
    ring = db.Polygon(die.enlarged(margin, margin))
    ring.insert_hole(die.enlarged(-margin, -margin))
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    sram_boxes = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(arguments.macro):
            sram_boxes.append(instance.bbox())
    for name in SRAM_LAYERS:
        markers = top.shapes(layout.layer(FILLED[name], NO_FILL))
        for box in sram_boxes:
            markers.insert(box)

    marked = work / "marked.gds"
    layout.write(str(marked))
    print(f"metal_fill: {top_name}, outline {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(sram_boxes)} macros kept free on {', '.join(SRAM_LAYERS)}")

    # --------------------------------------------------------------------------
    # Kit filler
    # --------------------------------------------------------------------------

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    filled = work / "filled.gds"
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "filler.py"),
               "-rd", f"output_file={filled}", "-rd", "no_activ", str(marked)]
    with open(work / "filler.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not filled.exists():
        sys.exit(f"metal_fill: filler.py failed ({status}), see {work / 'filler.log'}")

    # --------------------------------------------------------------------------
    # Ring, markers and TopMetal2 fill removed
    # --------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(str(filled))
    top = layout.cell(top_name)
    top.shapes(layout.layer(*EDGE_SEAL)).clear()
    for name in SRAM_LAYERS:
        top.shapes(layout.layer(FILLED[name], NO_FILL)).clear()
    for cell in list(layout.each_cell()):
        if cell.name.startswith("TM2_FILL_CELL"):
            cell.delete()

    layout.write(arguments.output)
    summary(layout, top, die)


def summary(layout, top, die):
    """Fill area by layer; exits on a layer left empty or on TopMetal2 fill."""
    area = die.width() * die.height() * layout.dbu ** 2
    print(f"{'layer':<10} {'shapes':>10} {'fill um2':>12} {'of outline':>10}")
    empty = []
    for name, number in FILLED.items():
        region = shapes_of(layout, top, number, FILLER)
        fill_area = region.area() * layout.dbu ** 2
        print(f"{name:<10} {region.count():>10} {fill_area:>12.0f} {100 * fill_area / area:>9.2f}%")
        if region.is_empty():
            empty.append(name)
    if empty:
        sys.exit(f"metal_fill: no fill on {', '.join(empty)}")
    if not shapes_of(layout, top, TOP_METAL2, FILLER).is_empty():
        sys.exit("metal_fill: TopMetal2 fill is left in the block")


if __name__ == "__main__":
    main()
