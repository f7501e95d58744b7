#!/usr/bin/env python3
# ==============================================================================
# views_lef.py  Abstract LEF with pin clearances and antenna data
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

DBU = 1000


def parse_arguments():
    parser = argparse.ArgumentParser(description="Finish the abstract that write_abstract_lef wrote")
    parser.add_argument("tool_lef")
    parser.add_argument("pin_data")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF files of the cells inside")
    return parser.parse_args()


def tcl_words(line):
    """Words of a Tcl list, braces stripped, no nesting beyond one level kept."""
    words, depth, word = [], 0, ""
    for character in line:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if character == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Antenna areas of the cells
# ------------------------------------------------------------------------------

def cell_antennas(files):
    areas = {}
    for file in files:
        text = re.sub(r"#.*", "", open(file).read())
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", pin_body))
                diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", pin_body))
                areas[(macro, pin)] = (gate, diff)
    return areas


# ------------------------------------------------------------------------------
# Pin data of the session
# ------------------------------------------------------------------------------

def pin_data(file, antennas):
    spacing, pins = {}, {}
    for line in open(file):
        words = tcl_words(line.strip())
        if not words:
            continue
        if words[0] == "spacing":
            spacing[words[1]] = float(words[2])
        elif words[0] == "pin":
            fields = dict(zip(words[2::2], words[3::2]))
            cell_pins = tcl_words(fields["cell_pins"])
            gate = diff = 0.0
            for master, pin in zip(cell_pins[0::2], cell_pins[1::2]):
                if (master, pin) not in antennas:
                    sys.exit(f"views_lef: no LEF of {master} gives its pin {pin}")
                gate += antennas[(master, pin)][0]
                diff += antennas[(master, pin)][1]
            routed = tcl_words(fields["areas"])
            pins[words[1]] = (gate, diff, {layer: float(area) for layer, area in zip(routed[0::2], routed[1::2])})
    return spacing, pins


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def to_dbu(value):
    return round(float(value) * DBU)


def rectangles(region):
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.area() != box.area():
                sys.exit("views_lef: an obstruction is not rectilinear")
            yield box


def main():
    arguments = parse_arguments()
    antennas = cell_antennas(arguments.cells)
    spacing, pins = pin_data(arguments.pin_data, antennas)
    text = open(arguments.tool_lef).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    die = db.Box(0, 0, to_dbu(size[1]), to_dbu(size[2]))
    if "SYMMETRY" not in text:
        text = text[:size.end()] + "\n  SYMMETRY X Y ;" + text[size.end():]

    # Pin shapes by layer, and antenna lines after each signal pin's USE
    pin_shapes = {}
    signal_pins = 0

    def finish_pin(match):
        nonlocal signal_pins
        name, body = match["name"], match["body"]
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", rects):
                pin_shapes.setdefault(layer, db.Region()).insert(db.Box(*map(to_dbu, rect)))
        if not re.search(r"USE\s+SIGNAL", body):
            return match[0]
        if name not in pins:
            sys.exit(f"views_lef: no data for the pin {name}")
        signal_pins += 1
        gate, diff, routed = pins[name]
        pin_layer = re.search(r"LAYER\s+(\S+)", body)[1]
        lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;"
                 for layer, area in sorted(routed.items()) if layer in spacing]
        lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;"
                  for layer, area in sorted(routed.items()) if layer not in spacing]
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {pin_layer} ;")
        if gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;"]
        use = re.search(r"USE\s+SIGNAL\s*;\n", body)
        return (match[0][:match.start("body") - match.start()] + body[:use.end()] + "".join(line + "\n" for line in lines)
                + body[use.end():] + match[0][match.end("body") - match.start():])

    text = re.sub(r"^\s*PIN\s+(?P<name>\S+)\s*\n(?P<body>.*?)^\s*END\s+(?P=name)\s*$", finish_pin, text, flags=re.M | re.S)

    # Obstructions: the outline on every occupied layer, less each pin and
    # the layer's spacing around it
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction[1])
    lines = ["  OBS"]
    for layer in layers:
        clear = pin_shapes.get(layer, db.Region()).sized(to_dbu(spacing[layer]))
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(db.Region(die) - clear):
            lines.append(f"      RECT {box.left / DBU:.3f} {box.bottom / DBU:.3f} {box.right / DBU:.3f} {box.top / DBU:.3f} ;")
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"views_lef: {signal_pins} signal pins with antenna data, obstructions on {', '.join(layers)}")


if __name__ == "__main__":
    main()
