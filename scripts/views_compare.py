#!/usr/bin/env python3
# ==============================================================================
# views_compare.py  New LEF and Liberty against the reference release
# ==============================================================================

import argparse
import gzip
import re
import sys
from decimal import Decimal
from pathlib import Path

LEF_NAME = "sandspit_yc.lef"
LIB_PATTERN = "sandspit_yc_*.lib"

GROUPS = [("comp_*", r"comp_"), ("ycc_*", r"ycc_"), ("m_axi_*", r"m_axi_"), ("s_axil_*", r"s_axil_"),
          ("scan", r"scan_"), ("resets", r".*rst_n$")]

# Pin attributes whose change is the new timing rather than a new interface
CAPACITANCES = {"capacitance", "rise_capacitance", "fall_capacitance"}
LIMITS = {"max_capacitance", "max_transition", "min_capacitance", "min_transition", "max_fanout"}

failures = []


class ViewError(Exception):
    pass


def fail(message):
    failures.append(message)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that new views can replace the reference release's")
    parser.add_argument("reference", help="folder of the reference LEF and Liberty, plain or gzipped")
    parser.add_argument("new", help="folder of the new views")
    return parser.parse_args()


def read_view(folder, name):
    for path in (folder / name, folder / (name + ".gz")):
        if path.is_file():
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                return handle.read()
    raise ViewError(f"{folder} has no {name}")


def number(word):
    try:
        return format(Decimal(word).normalize(), "f")
    except ArithmeticError:
        return word


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

class LefReader:
    def __init__(self, text, source):
        text = re.sub(r"#[^\n]*", "", text)
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.at = 0
        self.source = source
        self.units = 1000

    def next(self):
        if self.at >= len(self.words):
            raise ViewError(f"{self.source} ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def library(self):
        macros = {}
        while self.at < len(self.words):
            word = self.next()
            if word == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif word == "UNITS":
                while (word := self.next()) != "END":
                    units = self.statement(word)
                    if units[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(units[2])
                self.next()
            elif word == "PROPERTYDEFINITIONS":
                while self.next() != "END":
                    pass
                self.next()
            elif word == "END":
                if self.next() != "LIBRARY":
                    raise ViewError(f"{self.source}: stray END")
                break
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(word)
            else:
                raise ViewError(f"{self.source}: unparsed statement {word}")
        return macros

    def macro(self, name):
        macro = {"outline": {}, "pins": {}, "obstructions": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise ViewError(f"{self.source}: MACRO {name} not closed")
                return macro
            if word == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obstructions"] = self.shapes()
            else:
                words = self.statement(word)
                macro["outline"].setdefault(word, []).append(" ".join(number(w) for w in words[1:]))

    def pin(self, name):
        pin = {"attributes": {}, "antenna": [], "ports": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise ViewError(f"{self.source}: PIN {name} not closed")
                pin["ports"].sort(key=repr)
                return pin
            if word == "PORT":
                pin["ports"].append(sorted(self.shapes(), key=repr))
            elif word.startswith("ANTENNA"):
                pin["antenna"].append(" ".join(number(w) for w in self.statement(word)))
            else:
                pin["attributes"][word] = " ".join(self.statement(word)[1:])

    def shapes(self):
        """Shapes up to END, a rectangle as (layer, x1, y1, x2, y2) in database units."""
        shapes, layer = [], None
        while (word := self.next()) != "END":
            words = self.statement(word)
            if word == "LAYER":
                layer = " ".join(words[1:])
            elif word == "RECT" and len(words) == 5:
                x1, y1, x2, y2 = (round(Decimal(value) * self.units) for value in words[1:])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                shapes.append((layer, " ".join(number(w) for w in words)))
        return shapes


# ------------------------------------------------------------------------------
# Rectangle unions
# ------------------------------------------------------------------------------

def union_area(rectangles):
    """Area covered by the rectangles, by a sweep over x."""
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    waiting = sorted(rectangles, reverse=True)
    active, area = [], 0
    for left, right in zip(edges, edges[1:]):
        while waiting and waiting[-1][0] <= left:
            active.append(waiting.pop())
        active = [rectangle for rectangle in active if rectangle[2] > left]
        spans = sorted((y1, y2) for x1, y1, x2, y2 in active)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def microns(rectangle, units):
    return "(" + " ".join(number(str(Decimal(value) / units)) for value in rectangle) + ")"


def square_microns(area, units):
    return f"{area / units / units:,.1f}"


def outline_summary(macro):
    keywords = ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
    return ", ".join(f"{word} {' '.join(macro['outline'][word])}" for word in keywords if word in macro["outline"])


def shape_count(pins):
    return str(sum(len(port) for pin in pins.values() for port in pin["ports"]))


def direction_count(pins):
    counts = {}
    for pin in pins.values():
        direction = pin["attributes"].get("DIRECTION", "none").lower()
        counts[direction] = counts.get(direction, 0) + 1
    return ", ".join(f"{counts[direction]} {direction}" for direction in sorted(counts))


def antenna_count(pins):
    return f"{sum(1 for pin in pins.values() if pin['antenna'])} pins"


def by_layer(shapes):
    layers = {}
    for shape in shapes:
        layers.setdefault(shape[0], []).append(shape[1:])
    return layers


# ------------------------------------------------------------------------------
# LEF comparison
# ------------------------------------------------------------------------------

def compare_lef(reference_text, new_text, rows, obstruction_rows):
    reference_reader = LefReader(reference_text, "reference LEF")
    new_reader = LefReader(new_text, "new LEF")
    reference_macros, new_macros = reference_reader.library(), new_reader.library()
    units = reference_reader.units
    if new_reader.units != units:
        fail(f"LEF  database units {units} became {new_reader.units}")
    for name in sorted(set(reference_macros) ^ set(new_macros)):
        fail(f"LEF  macro {name} is {'missing' if name in reference_macros else 'new'}")

    for name in sorted(set(reference_macros) & set(new_macros)):
        reference, new = reference_macros[name], new_macros[name]

        # Outline
        outline = "same"
        for keyword in sorted(set(reference["outline"]) | set(new["outline"])):
            before, after = reference["outline"].get(keyword), new["outline"].get(keyword)
            if before != after:
                outline = "FAIL"
                fail(f"LEF  {name} {keyword} {before} became {after}")
        rows.append(("Outline", outline_summary(reference), outline_summary(new), outline))

        # Pins
        reference_pins, new_pins = reference["pins"], new["pins"]
        missing = sorted(set(reference_pins) - set(new_pins))
        added = sorted(set(new_pins) - set(reference_pins))
        for pin in missing:
            fail(f"LEF  pin {pin} is missing")
        for pin in added:
            fail(f"LEF  pin {pin} is new")
        rows.append(("Pins", str(len(reference_pins)), str(len(new_pins)),
                     "FAIL" if missing or added else "same"))

        common = sorted(set(reference_pins) & set(new_pins))
        attribute_changes = shape_changes = antenna_changes = 0
        for pin in common:
            before, after = reference_pins[pin], new_pins[pin]
            if before["attributes"] != after["attributes"]:
                attribute_changes += 1
                fail(f"LEF  pin {pin} {before['attributes']} became {after['attributes']}")
            if before["ports"] != after["ports"]:
                shape_changes += 1
                layers = [sorted({shape[0] for shape in port}) for port in before["ports"]]
                new_layers = [sorted({shape[0] for shape in port}) for port in after["ports"]]
                if layers != new_layers:
                    fail(f"LEF  pin {pin} layers {layers} became {new_layers}")
                else:
                    gone = [shape for port in before["ports"] for shape in port if shape not in sum(after["ports"], [])]
                    came = [shape for port in after["ports"] for shape in port if shape not in sum(before["ports"], [])]
                    text = "; ".join(f"{shape[0]} {microns(shape[1:], units)}" for shape in gone)
                    new_text = "; ".join(f"{shape[0]} {microns(shape[1:], units)}" for shape in came)
                    fail(f"LEF  pin {pin} shapes {text or 'unchanged'} became {new_text or 'unchanged'}")
            if before["antenna"] != after["antenna"]:
                antenna_changes += 1

        rows.append(("Pin directions and uses", direction_count(reference_pins), direction_count(new_pins),
                     f"FAIL, {attribute_changes} pins differ" if attribute_changes else "same"))
        rows.append(("Pin shapes", shape_count(reference_pins), shape_count(new_pins),
                     f"FAIL, {shape_changes} pins differ" if shape_changes else "same"))
        rows.append(("Pin antenna figures", antenna_count(reference_pins), antenna_count(new_pins),
                     f"{antenna_changes} pins changed" if antenna_changes else "same"))

        # Obstructions
        reference_layers, new_layers = by_layer(reference["obstructions"]), by_layer(new["obstructions"])
        for layer in sorted(set(reference_layers) | set(new_layers)):
            before, after = reference_layers.get(layer, []), new_layers.get(layer, [])
            other_before = sorted(shape for shape in before if len(shape) != 4)
            other_after = sorted(shape for shape in after if len(shape) != 4)
            if other_before != other_after:
                fail(f"LEF  obstruction on {layer}: shapes other than rectangles differ")
            before = [shape for shape in before if len(shape) == 4]
            after = [shape for shape in after if len(shape) == 4]
            old_area, new_area = union_area(before), union_area(after)
            both = union_area(before + after)
            growth, loss = both - old_area, both - new_area
            result = "same"
            if growth:
                result = "FAIL"
                fail(f"LEF  obstruction on {layer} grows by {square_microns(growth, units)} um2")
            elif loss:
                result = "smaller"
            obstruction_rows.append((layer, square_microns(old_area, units), square_microns(new_area, units),
                                     square_microns(growth, units), square_microns(loss, units), result))


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = arguments[0] if arguments else ""
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        self.tokens = re.findall(r'"[^"]*"|[{}():;,]|\n|[^\s{}():;,"]+', text)
        self.at = 0
        self.source = source

    def peek(self, skip_lines=False):
        while skip_lines and self.at < len(self.tokens) and self.tokens[self.at] == "\n":
            self.at += 1
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def next(self, skip_lines=False):
        token = self.peek(skip_lines)
        if token is None:
            raise ViewError(f"{self.source} ends inside a group")
        self.at += 1
        return token

    def word(self, token, where):
        if token in ("{", "}", "(", ")", ":", ";", ",", "\n"):
            raise ViewError(f"{self.source}: unparsed {token!r} in {where}")
        return token.strip('"')

    def library(self):
        if self.next(True) != "library":
            raise ViewError(f"{self.source} does not start with a library group")
        library = self.group("library")
        if self.peek(True) is not None:
            raise ViewError(f"{self.source}: text after the library group")
        return library

    def group(self, kind):
        """The group that starts at the argument list after its kind."""
        if self.next() != "(":
            raise ViewError(f"{self.source}: {kind} without arguments")
        arguments = self.arguments(kind)
        if self.next(True) != "{":
            raise ViewError(f"{self.source}: {kind} {arguments} without a body")
        group = Group(kind, arguments)
        while (name := self.next(True)) != "}":
            name = self.word(name, f"{kind} {group.name}")
            token = self.next()
            if token == ":":
                value = []
                while self.peek() not in (";", "\n", "}"):
                    value.append(self.word(self.next(), f"{name} of {group.name}"))
                if self.peek() == ";":
                    self.next()
                group.attributes[name] = " ".join(value)
            elif token == "(":
                start = self.at - 1
                arguments = self.arguments(name)
                if self.peek(True) == "{":
                    self.at = start
                    group.groups.append(self.group(name))
                else:
                    if self.peek() == ";":
                        self.next()
                    group.complex[name] = arguments
            else:
                raise ViewError(f"{self.source}: unparsed {name} {token!r} in {kind} {group.name}")
        return group

    def arguments(self, name):
        arguments = []
        while (token := self.next(True)) != ")":
            if token != ",":
                arguments.append(self.word(token, f"the arguments of {name}"))
        return arguments


def table_values(table):
    def numbers(rows):
        return [[float(value) for value in row.split(",")] for row in rows]
    indices = [numbers(table.complex.get(key, [])) for key in ("index_1", "index_2", "index_3")]
    return numbers(table.complex.get("values", [])), indices


def arc_key(timing):
    return " ".join(f"{key}={value}" for key, value in sorted(timing.attributes.items()))


def arc_label(pin, timing):
    words = [pin, timing.attributes.get("timing_type", "combinational")]
    if "related_pin" in timing.attributes:
        words.append(f"from {timing.attributes['related_pin']}")
    if "timing_sense" in timing.attributes:
        words.append(timing.attributes["timing_sense"])
    return " ".join(words)


def cell_model(cell, source):
    """Pins of a cell as name -> (attributes, arcs), arcs as key -> (label, tables)."""
    pins, buses, supplies = {}, {}, {}
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies[group.name] = group.attributes
        elif group.kind == "bus":
            buses[group.name] = {key: value for key, value in group.attributes.items() if key not in CAPACITANCES}
            members = group.children("pin")
            if len(members) != len(group.groups):
                raise ViewError(f"{source}: bus {group.name} holds groups that are not compared")
            for pin in members:
                pins[pin.name] = pin
        elif group.kind == "pin":
            pins[group.name] = group
        else:
            raise ViewError(f"{source}: group {group.kind} of cell {cell.name} is not compared")

    model = {}
    for name, pin in pins.items():
        arcs = {}
        for group in pin.groups:
            if group.kind != "timing":
                raise ViewError(f"{source}: group {group.kind} of pin {name} is not compared")
            key = arc_key(group)
            if key in arcs:
                raise ViewError(f"{source}: pin {name} has two arcs {arc_label(name, group)}")
            arcs[key] = (arc_label(name, group), {table.kind: table_values(table) for table in group.groups})
        model[name] = (pin.attributes, arcs)
    return model, buses, supplies


# ------------------------------------------------------------------------------
# Liberty comparison
# ------------------------------------------------------------------------------

def port_group(pin, clocks):
    base = pin.split("[")[0]
    if base in clocks:
        return "clocks"
    for label, pattern in GROUPS:
        if re.match(pattern, base):
            return label
    return base


class GroupFigures:
    def __init__(self):
        self.pins = self.arcs = 0
        self.largest = (0.0, "")
        self.relative = (0.0, "")
        self.capacitance = (0.0, "")
        self.limits = 0
        self.limit_change = (0.0, "")
        self.failed = False
        self.reshaped = 0

    def row(self, label):
        def signed(figure, digits):
            return f"{figure[0]:+.{digits}f} {figure[1]}".strip() if figure[0] else "0"
        relative = f"{self.relative[0] * 100:.1f}% {self.relative[1]}".strip() if self.relative[0] else "0"
        limits = f"{self.limits} set, change {signed(self.limit_change, 4)}" if self.limits else "none"
        changed = self.largest[0] or self.capacitance[0] or self.limit_change[0] or self.reshaped
        result = "FAIL" if self.failed else "changed" if changed else "same"
        return (label, str(self.pins), str(self.arcs), signed(self.largest, 4), relative,
                signed(self.capacitance, 4), limits, result)


def larger(current, value, where):
    return (value, where) if abs(value) > abs(current[0]) else current


def compare_liberty(corner, reference_text, new_text, rows, notes):
    reference_library = LibertyReader(reference_text, f"reference {corner}").library()
    new_library = LibertyReader(new_text, f"new {corner}").library()

    for key in sorted(set(reference_library.attributes) | set(new_library.attributes)):
        before, after = reference_library.attributes.get(key), new_library.attributes.get(key)
        if before != after and key not in ("comment", "date", "revision"):
            fail(f"{corner}  library {key} {before} became {after}")
    for key in sorted(set(reference_library.complex) | set(new_library.complex)):
        if reference_library.complex.get(key) != new_library.complex.get(key):
            fail(f"{corner}  library {key} {reference_library.complex.get(key)} became {new_library.complex.get(key)}")

    def definitions(library):
        return {(group.kind, group.name): (group.attributes, group.complex, len(group.groups))
                for group in library.groups if group.kind != "cell"}
    reference_definitions, new_definitions = definitions(reference_library), definitions(new_library)
    for kind, name in sorted(set(reference_definitions) | set(new_definitions)):
        if reference_definitions.get((kind, name)) != new_definitions.get((kind, name)):
            if kind == "type":
                fail(f"{corner}  bus type {name} differs")
            else:
                notes.append(f"{corner}  library group {kind} {name} differs")

    reference_cells = {cell.name: cell for cell in reference_library.children("cell")}
    new_cells = {cell.name: cell for cell in new_library.children("cell")}
    for name in sorted(set(reference_cells) ^ set(new_cells)):
        fail(f"{corner}  cell {name} is {'missing' if name in reference_cells else 'new'}")

    for cell_name in sorted(set(reference_cells) & set(new_cells)):
        reference_cell, new_cell = reference_cells[cell_name], new_cells[cell_name]
        for key in sorted(set(reference_cell.attributes) | set(new_cell.attributes)):
            before, after = reference_cell.attributes.get(key), new_cell.attributes.get(key)
            if before != after:
                if key == "area":
                    notes.append(f"{corner}  area {before} became {after}")
                else:
                    fail(f"{corner}  cell {key} {before} became {after}")
        reference, reference_buses, reference_supplies = cell_model(reference_cell, f"reference {corner}")
        new, new_buses, new_supplies = cell_model(new_cell, f"new {corner}")
        if reference_supplies != new_supplies:
            fail(f"{corner}  supply pins {reference_supplies} became {new_supplies}")
        for bus in sorted(set(reference_buses) | set(new_buses)):
            if reference_buses.get(bus) != new_buses.get(bus):
                fail(f"{corner}  bus {bus} {reference_buses.get(bus)} became {new_buses.get(bus)}")

        clocks = {name for name, (attributes, arcs) in reference.items() if attributes.get("clock") == "true"}
        figures = {}
        for pin in sorted(set(reference) | set(new)):
            group = figures.setdefault(port_group(pin, clocks), GroupFigures())
            if pin not in new or pin not in reference:
                group.failed = True
                fail(f"{corner}  pin {pin} is {'missing' if pin in reference else 'new'}")
                continue
            (attributes, arcs), (new_attributes, new_arcs) = reference[pin], new[pin]
            group.pins += 1

            for key in sorted(set(attributes) | set(new_attributes)):
                before, after = attributes.get(key), new_attributes.get(key)
                if key in LIMITS:
                    group.limits += 1
                    if before is None or after is None:
                        notes.append(f"{corner}  {pin} {key} {before} became {after}")
                    else:
                        group.limit_change = larger(group.limit_change, float(after) - float(before), pin)
                elif key in CAPACITANCES:
                    if before is None or after is None:
                        notes.append(f"{corner}  {pin} {key} {before} became {after}")
                    else:
                        group.capacitance = larger(group.capacitance, float(after) - float(before), pin)
                elif before != after:
                    group.failed = True
                    fail(f"{corner}  pin {pin} {key} {before} became {after}")

            for key in sorted(set(arcs) | set(new_arcs)):
                if key not in new_arcs or key not in arcs:
                    group.failed = True
                    label = (arcs.get(key) or new_arcs.get(key))[0]
                    fail(f"{corner}  arc {label} is {'missing' if key in arcs else 'new'}")
                    continue
                group.arcs += 1
                label, tables = arcs[key]
                new_tables = new_arcs[key][1]
                reshaped = []
                for table in sorted(set(tables) | set(new_tables)):
                    if table not in tables or table not in new_tables:
                        group.failed = True
                        fail(f"{corner}  arc {label} {'lost' if table in tables else 'gained'} its {table} table")
                        continue
                    (values, index), (new_values, new_index) = tables[table], new_tables[table]
                    if index != new_index or [len(row) for row in values] != [len(row) for row in new_values]:
                        reshaped.append(table)
                        continue
                    scale = max((abs(value) for row in values for value in row), default=0.0)
                    for row, new_row in zip(values, new_values):
                        for value, new_value in zip(row, new_row):
                            change = new_value - value
                            group.largest = larger(group.largest, change, label)
                            # Relative to the largest value of the table, since setup and hold values
                            # near zero would make a per-entry ratio meaningless.
                            if scale:
                                group.relative = larger(group.relative, abs(change) / scale, label)
                if reshaped:
                    group.reshaped += 1
                    notes.append(f"{corner}  arc {label} has new indices in {', '.join(reshaped)}, "
                                 "whose values are not compared")

        for label in sorted(figures, key=lambda label: (label != "clocks", label)):
            rows.append(figures[label].row(label))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def print_table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print()


def main():
    arguments = parse_arguments()
    reference_folder, new_folder = Path(arguments.reference), Path(arguments.new)
    print(f"views_compare: {new_folder} against {reference_folder}\n")
    notes = []

    # LEF
    try:
        rows, obstruction_rows = [], []
        compare_lef(read_view(reference_folder, LEF_NAME), read_view(new_folder, LEF_NAME), rows, obstruction_rows)
        print_table(("LEF", "Reference", "New", "Result"), rows)
        print_table(("Obstruction", "Reference (um2)", "New (um2)", "Added (um2)", "Removed (um2)", "Result"),
                    obstruction_rows)
    except ViewError as error:
        fail(f"not compared: {error}")

    # Liberty at each corner
    def corners(folder):
        return {path.name.removesuffix(".gz") for path in folder.glob(LIB_PATTERN + "*")}
    names = corners(reference_folder)
    if not names:
        fail(f"not compared: {reference_folder} holds no Liberty file")
    for name in sorted(corners(new_folder) - names):
        notes.append(f"{name} has no reference and is not compared")
    for name in sorted(names):
        corner = name.removeprefix("sandspit_yc_").removesuffix(".lib")
        try:
            rows = []
            compare_liberty(corner, read_view(reference_folder, name), read_view(new_folder, name), rows, notes)
            print_table((corner, "Pins", "Arcs", "Largest change (ns)", "Largest relative change",
                         "Capacitance change (pF)", "Limits", "Result"), rows)
        except ViewError as error:
            fail(f"not compared: {error}")

    for note in notes:
        print(f"note  {note}")
    for message in failures:
        print(f"FAIL  {message}")
    if failures:
        print(f"views_compare: {len(failures)} failures, the new views are not a drop-in")
        return 1
    print("views_compare: PASS, the new views can replace the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
