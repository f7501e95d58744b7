#!/usr/bin/env python3
# ==============================================================================
# area_report.py  Synthesized standard-cell area by unit and by cell class
# ==============================================================================
"""Area of a Yosys gate netlist by unit and by cell class.

Usage: area_report.py LIBERTY LABEL=NETLIST [LABEL=NETLIST ...]

Each NETLIST is a netlist written by the flow's synthesis (1_2_yosys.v),
flat or hierarchical. Cell areas come from the Liberty file. SRAM macros are
counted apart and left out of the standard-cell area, as specification
section 10 measures it.

Unit: the top-level instance that a cell lies in. In a hierarchical netlist
that is the top module's submodule instance; in a flat netlist it is the
prefix of the cell's name before the first dot, which only flops and cells
that kept a source name carry, so the flat netlist's unit table puts every
renamed logic cell under "(renamed logic)". Cells of the top module itself
are "(top)".

Class: the library cell's function, and for flops the Yosys cell type that
the flow's synthesis writes into a flop's name ($_DFF_P_, $_SDFF_PN0_, ...),
which tells a flop without reset or enable, with a synchronous reset, with
an enable, or with both. ABC maps multiplexers, adders and comparators into
the same AND-OR and XOR gates, so the mapped classes are gate functions; the
coarse operators before mapping are counted by coarse_ops.ys in a separate
report.

Every line of the netlist that looks like a cell and is not understood stops
the script with an error, as does a cell missing from the Liberty file.
"""

import re
import sys
from collections import defaultdict

SRAM_PREFIX = "RM_IHPSG13_"


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        sys.exit(f"area_report: no cell areas in {path}")
    return areas


CELL_LINE = re.compile(r'^\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($')
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}


def read_netlist(path):
    """Modules: name -> list of (cell type, instance name)."""
    modules = {}
    current = None
    top = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                current = modules.setdefault(name.lstrip("\\"), [])
                if top is None:
                    top = name.lstrip("\\")
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = CELL_LINE.match(line)
            if match and current is not None:
                kind, inst = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
                if kind in KEYWORDS:
                    sys.exit(f"area_report: {path}:{number}: not a cell: {line.strip()}")
                current.append((kind, inst))
    if not modules:
        sys.exit(f"area_report: no module in {path}")
    return modules


def flop_class(name):
    match = re.search(r'\$_(S?DFF[A-Z]*)_([A-Z0-9]+)_', name)
    if not match:
        return "flop, type not in name"
    kind = match.group(1)
    if kind == "DFF":
        return "flop, no reset or enable"
    if kind in ("SDFF",):
        return "flop, synchronous reset"
    if kind == "DFFE":
        return "flop, enable"
    if kind in ("SDFFE", "SDFFCE"):
        return "flop, synchronous reset and enable"
    return f"flop, {kind}"


def cell_class(kind, inst):
    base = kind.replace("sg13g2_", "")
    if kind.startswith(SRAM_PREFIX):
        return "SRAM"
    if re.match(r'(s?df|dl[hl]|dllr|sdfbbp)', base):
        return flop_class(inst)
    if base.startswith("slgcp") or base.startswith("lgcp"):
        return "clock gate"
    if re.match(r'(buf|dlygate|dly)', base):
        return "buffer and delay"
    if base.startswith("tie"):
        return "tie"
    if base.startswith("mux"):
        return "multiplexer"
    if re.match(r'x(n)?or', base):
        return "XOR and XNOR (adders, comparators)"
    if re.match(r'(a\d|o\d)', base):
        return "AND-OR and OR-AND complex gate"
    if base.startswith("inv"):
        return "inverter"
    if re.match(r'(nand|nor|and|or)\d', base):
        return "NAND, NOR, AND, OR"
    return f"other ({base})"


def walk(modules, areas, module, unit, prefix, out, flat_units):
    for kind, inst in modules[module]:
        if kind in modules:
            walk(modules, areas, kind, unit or inst, prefix + inst + ".", out, flat_units)
            continue
        if kind.startswith(SRAM_PREFIX):
            out.append((unit or "(top)", "SRAM", 0.0))
            continue
        if kind not in areas:
            sys.exit(f"area_report: cell {kind} not in the Liberty file")
        cell_unit = unit
        if cell_unit is None:
            if flat_units and "." in inst:
                cell_unit = inst.split(".")[0]
            elif flat_units and not inst.startswith("_") and "$" not in inst.split(".")[0][:1]:
                cell_unit = "(top)"
            elif flat_units:
                cell_unit = "(renamed logic)"
            else:
                cell_unit = "(top)"
        out.append((cell_unit, cell_class(kind, inst), areas[kind]))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas = liberty_areas(sys.argv[1])
    for arg in sys.argv[2:]:
        label, path = arg.split("=", 1)
        modules = read_netlist(path)
        top = next(iter(modules))
        hierarchical = any(kind in modules for kind, _ in modules[top])
        cells = []
        walk(modules, areas, top, None, "", cells, not hierarchical)
        std = [c for c in cells if c[1] != "SRAM"]
        total = sum(a for _, _, a in std)
        sram = sum(1 for _, k, _ in cells if k == "SRAM")
        print(f"== {label}: {path}")
        print(f"   {'hierarchical' if hierarchical else 'flat'} netlist, "
              f"{len(std)} standard cells, {total:.1f} um^2 of standard cells, "
              f"{sram} SRAMs apart")
        by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
        by_class = defaultdict(lambda: [0, 0.0])
        unit_class = defaultdict(lambda: defaultdict(float))
        for unit, kind, area in std:
            entry = by_unit[unit]
            entry[0] += 1
            entry[1] += area
            if kind.startswith("flop"):
                entry[2] += 1
                entry[3] += area
            by_class[kind][0] += 1
            by_class[kind][1] += area
            unit_class[unit][kind] += area
        print(f"   {'unit':<20} {'cells':>7} {'um^2':>11} {'share':>6} {'flops':>6} {'flop um^2':>10}")
        for unit, (count, area, flops, flop_area) in sorted(by_unit.items(), key=lambda i: -i[1][1]):
            print(f"   {unit:<20} {count:>7} {area:>11.1f} {100 * area / total:>5.1f}% {flops:>6} {flop_area:>10.1f}")
        print(f"   {'class':<42} {'cells':>7} {'um^2':>11} {'share':>6}")
        for kind, (count, area) in sorted(by_class.items(), key=lambda i: -i[1][1]):
            print(f"   {kind:<42} {count:>7} {area:>11.1f} {100 * area / total:>5.1f}%")
        if hierarchical:
            classes = [k for k, _ in sorted(by_class.items(), key=lambda i: -i[1][1])]
            print("   area by unit and class (um^2)")
            for unit, _ in sorted(by_unit.items(), key=lambda i: -i[1][1]):
                parts = ", ".join(f"{k}: {unit_class[unit][k]:.0f}" for k in classes if unit_class[unit][k] > 0)
                print(f"   {unit}: {parts}")
        print()


if __name__ == "__main__":
    main()
