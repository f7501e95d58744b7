#!/usr/bin/env python3
# ==============================================================================
# metal_fill.py  Metal and Activ fill of the block
# ==============================================================================

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

EDGE_SEAL     = (39, 0)
BOUNDARY      = (189, 4)
TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)
PIN           = 2
FILLER        = 22
NO_FILL       = 23

# Activ and Metal1 to Metal5 get the kit's fill and then extra fill, and
# TopMetal1 the kit's alone. TopMetal2 is left to the chip.
FILLED     = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
EXTRA      = ("Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GAT_POLY   = 5
TOP_METAL2 = 134

# The SRAMs draw Metal1 to Metal4 and are characterized without fill.
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Fill keeps 3 um inside the outline. The chip's metal keeps its spacing
# from the block's obstructions, and the widest fill rule (TopMetal1 fill to
# TopMetal1, 3 um) then holds across the edge.
EDGE_MARGIN = 3.0

# Activ fill stays off every cell, 1.1 um from its outline, which covers
# AFil.c (1.1 um to Cont and GatPoly), AFil.c1, AFil.d and AFil.e.
CELL_MARGIN = 1.1

# ------------------------------------------------------------------------------
# Extra fill
# ------------------------------------------------------------------------------

# Pieces of 1 to 5 um, 0.42 um from metal and from other fill (MFil.a1, a2,
# b, c; AFil.a, a1, b, c1)
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
SPACE     = 0.42
GRID      = 0.005

# The kit leaves lanes of 2 um between its Metal3 to Metal5 squares. Extra
# fill in those lanes took Metal5 to 62.9%, over the 60% maximum, so Metal4
# and Metal5 keep 1 um from the kit's fill and their lanes stay empty.
KIT_DISTANCE = {"Activ": 0.42, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 1.0, "Metal5": 1.0}

# Activ fill keeps 1.1 um from the kit's GatPoly fill (GFil.d), so that no
# extra piece meets GFil.j.
GAT_POLY_DISTANCE = 1.1

TILE = 200.0

# Density windows of the kit's deck: 800 um stepped by 400 um from the
# outline's lower left, with a last row and column flush with the top and
# right edges
WINDOW      = 800.0
WINDOW_STEP = 400.0

# Global minimum and maximum, window minimum and maximum, in percent
LIMITS = {"Activ": (35, 55, 25, 65), "Metal1": (35, 60, 25, 75), "Metal2": (35, 60, 25, 75),
          "Metal3": (35, 60, 25, 75), "Metal4": (35, 60, 25, 75), "Metal5": (35, 60, 25, 75),
          "TopMetal1": (25, 70, None, None)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fill Activ and Metal1 to TopMetal1 of a block GDS with the kit's "
                                                 "filler.py and extra fill in tiles")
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


def shapes_near(layout, cell, layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec_overlapping(index, box))
    region.merge()
    return region


def read_block(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"metal_fill: {path} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    boundary = shapes_of(layout, top, *BOUNDARY)
    return layout, top, top.bbox() if boundary.is_empty() else boundary.bbox()


def run_filler(source, target, options, log_path):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "filler.py"),
               "-rd", f"output_file={target}"]
    for option in options:
        command += ["-rd", option]
    with open(log_path, "w") as log:
        status = subprocess.run(command + [str(source)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not target.exists():
        sys.exit(f"metal_fill: filler.py failed ({status}), see {log_path}")


def main():
    arguments = parse_arguments()
    if arguments.check:
        layout, top, die = read_block(arguments.input)
        print(f"metal_fill: {arguments.input}")
        summary(layout, top, die, None)
        return
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # --------------------------------------------------------------------------
    # Block and keep-out markers
    # --------------------------------------------------------------------------

    layout, top, die = read_block(arguments.input)
    top_name = top.name
    taken = [EDGE_SEAL] + [(number, NO_FILL) for number in FILLED.values()] + \
            [(number, FILLER) for number in list(FILLED.values()) + [GAT_POLY, TOP_METAL2]]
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

    # The kit's Activ step sizes every contact of the stream flat, 41 million
    # in the SRAMs alone, and ran out of memory at a 20 GB limit. It is given
    # the outline with the cells as keep-outs instead.
    cells = db.Region([instance.bbox() for instance in top.each_inst()])
    cells.merge()
    keep_out = cells.sized(round(CELL_MARGIN / layout.dbu))
    outline = db.Layout()
    outline.dbu = layout.dbu
    outline_top = outline.create_cell(top_name)
    outline_top.shapes(outline.layer(*EDGE_SEAL)).insert(ring)
    outline_top.shapes(outline.layer(FILLED["Activ"], NO_FILL)).insert(keep_out)
    outline_top.shapes(outline.layer(GAT_POLY, NO_FILL)).insert(keep_out)
    keep_outs = work / "cell_keepouts.gds"
    outline.write(str(keep_outs))

    # --------------------------------------------------------------------------
    # Kit filler
    # --------------------------------------------------------------------------

    metal_filled = work / "filled.gds"
    run_filler(marked, metal_filled, ["no_activ"], work / "filler.log")
    activ_filled = work / "activ_filled.gds"
    run_filler(keep_outs, activ_filled, ["no_metal", "no_topmetal"], work / "filler_activ.log")
    kit_time = time.time() - started

    layout = db.Layout()
    layout.read(str(metal_filled))
    top = layout.cell(top_name)
    activ_layout, activ_top, _ = read_block(str(activ_filled))
    for number in (FILLED["Activ"], GAT_POLY):
        top.shapes(layout.layer(number, FILLER)).insert(shapes_of(activ_layout, activ_top, number, FILLER))

    # --------------------------------------------------------------------------
    # Extra fill in tiles
    # --------------------------------------------------------------------------

    # filler.py takes its metal spacing from a dialog, and in batch mode
    # keeps 1.5 to 2 um. Its squares lie on fixed grids of 2.5 to 5.5 um
    # pitch, which the gaps between routes and the narrow die margin mostly
    # miss, so pieces cut to the room that it leaves are added.
    started = time.time()
    windows = density_windows(die, layout.dbu)
    areas = extra_fill(layout, top, die, db.Region(sram_boxes), keep_out, windows)
    extra_time = time.time() - started

    # --------------------------------------------------------------------------
    # Ring, markers and TopMetal2 fill removed
    # --------------------------------------------------------------------------

    top.shapes(layout.layer(*EDGE_SEAL)).clear()
    for name in SRAM_LAYERS:
        top.shapes(layout.layer(FILLED[name], NO_FILL)).clear()
    for cell in list(layout.each_cell()):
        if cell.name.startswith("TM2_FILL_CELL"):
            cell.delete()

    layout.write(arguments.output)
    print(f"metal_fill: kit's filler {kit_time:.0f} s, extra fill {extra_time:.0f} s")
    summary(layout, top, die, (windows, areas), arguments.macro)


# ------------------------------------------------------------------------------
# Extra fill
# ------------------------------------------------------------------------------

def density_windows(die, dbu):
    size, step = round(WINDOW / dbu), round(WINDOW_STEP / dbu)

    def starts(low, length):
        count = max(1 + (length - size) // step, 1)
        found = [low + index * step for index in range(count)]
        if length > size + (count - 1) * step:
            found.append(low + length - size)
        return found

    return [db.Box(x, y, x + size, y + size)
            for y in starts(die.bottom, die.height()) for x in starts(die.left, die.width())]


def tiles(die, windows, dbu):
    """Tiles of at most TILE um whose edges include every window edge."""
    step = round(TILE / dbu)

    def edges(low, high, window_edges):
        found = set(range(low, high, step)) | {high} | {edge for edge in window_edges if low < edge < high}
        return sorted(found)

    xs = edges(die.left, die.right, [edge for window in windows for edge in (window.left, window.right)])
    ys = edges(die.bottom, die.top, [edge for window in windows for edge in (window.bottom, window.top)])
    return [db.Box(x0, y0, x1, y1) for y0, y1 in zip(ys, ys[1:]) for x0, x1 in zip(xs, xs[1:])]


def cut_lines(box, pitch, gap):
    """Gaps of the given width at the given pitch from the origin, across the box."""
    lines = db.Region()
    start = box.left - box.left % pitch - gap
    for x in range(start, box.right, pitch):
        lines.insert(db.Box(x, box.bottom, x + gap, box.top))
    start = box.bottom - box.bottom % pitch - gap
    for y in range(start, box.top, pitch):
        lines.insert(db.Box(box.left, y, box.right, y + gap))
    return lines


def fill_pieces(room, lines, half_width):
    """The room cut into pieces, each holding squares of the minimum width only."""
    room = room.sized(-half_width).sized(half_width)
    return (room - lines).sized(-half_width).sized(half_width).merged()


def without_faults(pieces, neighbours, unit):
    """Drops every piece that breaks a filler rule against itself, another piece or its neighbours."""
    width, space, grid = round(MIN_WIDTH / unit), round(SPACE / unit), round(GRID / unit)
    faults = db.Region()
    faults += pieces.width_check(width).polygons(1)
    faults += pieces.space_check(space).polygons(1)
    faults += pieces.grid_check(grid, grid).polygons(1)
    for other in neighbours:
        faults += pieces.separation_check(other, space).polygons(1)
    bad = pieces.interacting(faults)
    for piece in pieces.each():
        if not all(edge.dx() == 0 or edge.dy() == 0 for edge in piece.each_edge()) or \
           max(piece.bbox().width(), piece.bbox().height()) > round(MAX_WIDTH / unit):
            bad.insert(piece)
    return pieces - bad, bad.count()


def extra_fill(layout, top, die, srams, cell_keep_out, windows):
    unit = layout.dbu
    space = round(SPACE / unit)
    half_width = round(MIN_WIDTH / unit) // 2
    inner = db.Region(die.enlarged(-round(EDGE_MARGIN / unit), -round(EDGE_MARGIN / unit)))
    reach = round((MAX_WIDTH + 1.0) / unit)
    trans_distance = round(1.0 / unit)
    gat_poly_distance = round(GAT_POLY_DISTANCE / unit)
    lines = cut_lines(die, round((MAX_WIDTH + SPACE) / unit), space)

    measured = list(EXTRA) + ["TopMetal1"]
    areas = {name: [0] * len(windows) for name in measured}
    totals = {name: 0 for name in measured}
    added = {name: 0 for name in EXTRA}
    dropped = {name: 0 for name in EXTRA}
    for tile in tiles(die, windows, unit):
        near = tile.enlarged(reach, reach)
        tile_region = db.Region(tile)
        inside = [index for index, window in enumerate(windows)
                  if window.contains(tile.p1) and window.contains(tile.p2)]
        room_box = tile_region.sized(-(space // 2)) & inner
        blocked = shapes_near(layout, top, *TRANS, near).sized(trans_distance)
        for name in measured:
            number = FILLED[name]
            drawn = shapes_near(layout, top, number, 0, near)
            kit = shapes_near(layout, top, number, FILLER, near)
            pieces = db.Region()
            if name in EXTRA and not room_box.is_empty():
                pins = shapes_near(layout, top, number, PIN, near)
                room = room_box - drawn.sized(space) - pins.sized(space) - blocked - \
                    kit.sized(round(KIT_DISTANCE[name] / unit)) - shapes_near(layout, top, number, NO_FILL, near)
                if name == "Activ":
                    room -= cell_keep_out
                    room -= shapes_near(layout, top, GAT_POLY, FILLER, near).sized(gat_poly_distance)
                else:
                    room -= shapes_near(layout, top, *NO_METAL_FILL, near)
                    if name in SRAM_LAYERS:
                        room -= srams
                pieces = fill_pieces(room, lines & tile_region, half_width)
                pieces, faults = without_faults(pieces, [drawn, kit, pins], unit)
                dropped[name] += faults
                top.shapes(layout.layer(number, FILLER)).insert(pieces)
                added[name] += pieces.area()

            # Activ inside the cells is counted from the cells' own areas,
            # for the global density alone.
            if name == "Activ":
                area = ((kit + pieces) & tile_region).area()
            else:
                area = ((drawn + kit + pieces) & tile_region).area()
            totals[name] += area
            for index in inside:
                areas[name][index] += area

    print(f"{'layer':<10} {'extra um2':>12} {'pieces dropped':>15}")
    for name in EXTRA:
        print(f"{name:<10} {added[name] * unit ** 2:>12.0f} {dropped[name]:>15}")
    return areas, totals


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def cell_activ_area(layout, top, macro):
    """Activ drawn inside the cells. The cells' taps overlap across rows, so
    the standard cells are merged flat, and each macro adds its own area."""
    number = layout.find_layer(FILLED["Activ"], 0)
    if number is None:
        return 0
    macros = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(macro)]
    shapes = top.begin_shapes_rec(number)
    shapes.unselect_cells(macros)
    total = db.Region(shapes).merged().area()
    by_macro = {}
    for instance in top.each_inst():
        if instance.cell_index in macros:
            if instance.cell_index not in by_macro:
                by_macro[instance.cell_index] = db.Region(instance.cell.begin_shapes_rec(number)).merged().area()
            total += by_macro[instance.cell_index]
    return total


def summary(layout, top, die, measured, macro=None):
    """Fill area and density by layer; exits on a layer left empty or on TopMetal2 fill."""
    area = die.width() * die.height()
    if measured:
        windows, (window_areas, totals) = measured
        totals["Activ"] += cell_activ_area(layout, top, macro)
        print(f"{'layer':<10} {'shapes':>10} {'fill um2':>12} {'density':>8} {'windows':>15} {'limits':>22}")
    else:
        print(f"{'layer':<10} {'shapes':>10} {'fill um2':>12} {'of outline':>10}")
    outline = area * layout.dbu ** 2
    empty = []
    for name, number in FILLED.items():
        region = shapes_of(layout, top, number, FILLER)
        fill_area = region.area() * layout.dbu ** 2
        if region.is_empty():
            empty.append(name)
        if not measured:
            print(f"{name:<10} {region.count():>10} {fill_area:>12.0f} {100 * fill_area / outline:>9.2f}%")
            continue
        low, high, window_low, window_high = LIMITS[name]
        limits = f"{low}-{high}%" + (f", windows {window_low}-{window_high}%" if window_low else "")
        in_windows = "-"
        if window_low and name != "Activ":
            shares = [100 * share / window.area() for share, window in zip(window_areas[name], windows)]
            in_windows = f"{min(shares):.2f}-{max(shares):.2f}%"
        print(f"{name:<10} {region.count():>10} {fill_area:>12.0f} {100 * totals[name] / area:>7.2f}% "
              f"{in_windows:>15} {limits:>22}")
    if empty:
        sys.exit(f"metal_fill: no fill on {', '.join(empty)}")
    if not shapes_of(layout, top, TOP_METAL2, FILLER).is_empty():
        sys.exit("metal_fill: TopMetal2 fill is left in the block")


if __name__ == "__main__":
    main()
