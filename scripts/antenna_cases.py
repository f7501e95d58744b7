#!/usr/bin/env python3
# ==============================================================================
# antenna_cases.py  Small layouts for the strict antenna check's own test
# ==============================================================================
"""Writes three one-gate layouts in the kit's layers, for make antenna-strict-fault.

Arguments: OUTPUT_DIR

Each has a transistor gate of 0.2 um^2 whose poly reaches a Metal1 wire,
and a separate diffusion of 2 um^2 as its driver.
- far.gds: 120 um^2 of Metal1 (ratio 600); the driver joins only by Metal2,
  so the strict deck must fail it on Metal1, where the kit's deck sees a
  protected net.
- edge.gds: the same with 42 um^2 of Metal1 (ratio 210), which stands.
- near.gds: the far case with the driver joined on Metal1, which passes.
"""

import os
import sys

import klayout.db as db


def layout(path, wire_end, joined):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(ly.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10
    box(activ, 0, 0, 2, 1)                     # the gate's active area
    box(gatpoly, 0.9, -0.5, 1.1, 2.0)          # gate 0.2 x 1 um
    box(gatpoly, 0.7, 2.0, 1.3, 2.6)           # poly pad on field
    box(cont, 0.92, 2.22, 1.08, 2.38)
    box(metal1, 0.8, 2.1, wire_end, 2.5)       # the gate's Metal1 wire
    driver = wire_end + 100
    box(activ, driver, 0, driver + 2, 1)       # the driver's diffusion
    box(cont, driver + 0.92, 0.42, driver + 1.08, 0.58)
    if joined:
        box(metal1, wire_end - 0.8, 0.3, driver + 1.2, 2.5)
    else:
        box(metal1, driver + 0.8, 0.3, driver + 1.2, 0.7)
        box(via1, wire_end - 0.5, 2.2, wire_end - 0.31, 2.39)
        box(via1, driver + 0.9, 0.4, driver + 1.09, 0.59)
        box(metal2, wire_end - 0.7, 2.0, driver + 1.3, 2.6)
        box(metal2, driver + 0.7, 0.2, driver + 1.3, 2.6)
    ly.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    layout(os.path.join(out, "far.gds"), 300.8, False)    # 0.4 x 300 um
    layout(os.path.join(out, "edge.gds"), 105.8, False)   # 0.4 x 105 um
    layout(os.path.join(out, "near.gds"), 300.8, True)


if __name__ == "__main__":
    main()
