#!/usr/bin/env python3
# ==============================================================================
# fit_layer_rc.py  Per-layer wire RC fitted to sign-off parasitics
# ==============================================================================

"""Usage: fit_layer_rc.py ROUTED.def NOMINAL.spef OUTPUT.tcl

Fits each routing layer's capacitance and resistance per micron to the
routed wires of ROUTED.def and the parasitics of NOMINAL.spef (the sign-off
extraction at a capacitance scale of 1), and writes set_layer_rc and
set_wire_rc commands for the slow and fast corners.
"""

import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4"}
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
CAP_SCALE = {"slow": 1.12, "fast": 0.88}
MIN_LENGTH_UM = 20.0


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------------------

def read_def(path):
    """Length per layer (um) and cut count per via layer of every routed net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    via_cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            cut = re.search(r"\b(Via\d|TopVia\d)\b", entry)
            if name and cut:
                via_cuts[name.group(1)] = cut.group(1)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "ROUTED" not in entry:
            continue
        lengths = defaultdict(float)
        cuts = defaultdict(int)
        use = "CLOCK" if "+ USE CLOCK" in entry else "SIGNAL"
        routed = entry[entry.index("ROUTED") - 2:]
        for segment in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routed):
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in LAYERS + ["TopMetal1", "TopMetal2"]:
                continue
            layer = words[0]
            if "RECT" in words:
                continue
            points = []
            rest = []
            i = 1
            while i < len(words):
                if words[i] == "(":
                    end = words.index(")", i)
                    points.append(words[i + 1:end])
                    i = end + 1
                else:
                    rest.append(words[i])
                    i += 1
            x = y = None
            for point in points:
                new_x = x if point[0] == "*" else float(point[0])
                new_y = y if point[1] == "*" else float(point[1])
                if x is not None:
                    lengths[layer] += (abs(new_x - x) + abs(new_y - y)) / units
                x, y = new_x, new_y
            for word in rest:
                cut = via_cuts.get(word) or (re.match(r"(Via\d|TopVia\d)", word) or [None])[0]
                if cut:
                    cuts[cut] += 1
        nets[plain(head.group(1))] = (use, lengths, cuts)
    return nets


# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_unit = 1.0
    current = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
            elif line.startswith("*NAME_MAP"):
                continue
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = names.get(key, key)
                current = [float(words[2]) * cap_unit, 0.0]
                nets[plain(name)] = current
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif line.startswith("*") and current is None:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif in_res and current is not None:
                words = line.split()
                if len(words) == 4:
                    current[1] += float(words[3])
    return nets


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def fit(rows, values):
    """Least squares with every coefficient kept at zero or above."""
    rows = numpy.array(rows)
    values = numpy.array(values)
    active = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, active], values, rcond=None)
        if min(solution) >= 0:
            break
        active.pop(int(numpy.argmin(solution)))
    result = numpy.zeros(rows.shape[1])
    result[active] = solution
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    routed = read_def(sys.argv[1])
    extracted = read_spef(sys.argv[2])

    cap_rows, cap_values, res_rows, res_values = [], [], [], []
    totals = {use: [0.0, 0.0, 0.0, 0.0] for use in ("SIGNAL", "CLOCK")}
    used = 0
    for name, (use, lengths, cuts) in routed.items():
        if name not in extracted:
            continue
        length = sum(lengths.values())
        if length < MIN_LENGTH_UM:
            continue
        cap, res = extracted[name]
        via_ohms = sum(CUT_OHMS.get(cut, 0.0) * count for cut, count in cuts.items())
        cap_rows.append([lengths[layer] for layer in LAYERS])
        cap_values.append(cap)
        res_rows.append([lengths[layer] for layer in LAYERS])
        res_values.append(max(res - via_ohms, 0.0))
        total = totals[use]
        total[0] += length
        total[1] += cap
        total[2] += max(res - via_ohms, 0.0)
        total[3] += via_ohms
        used += 1

    cap_per_um = fit(cap_rows, cap_values)
    res_per_um = fit(res_rows, res_values)
    predicted = numpy.array(cap_rows) @ cap_per_um
    error = numpy.abs(predicted - numpy.array(cap_values)).sum() / sum(cap_values)

    # set_layer_rc takes pF and kohm per micron
    lines = [
        "# " + "=" * 78,
        "# layer_rc.tcl  Wire parasitics per corner from sign-off extraction",
        "# " + "=" * 78,
        "",
        "# Generated by scripts/fit_layer_rc.py from %s and the sign-off's" % sys.argv[1].split("/")[-1],
        "# %s of the same layout; do not edit. Over the %d routed nets" % (sys.argv[2].split("/")[-1], used),
        "# of %.0f um and longer, the fitted capacitance is %.1f%% off the extracted" % (MIN_LENGTH_UM, 100 * error),
        "# one, net by net. Capacitance is scaled by the corner as at sign-off.",
    ]
    lines += ["", "# cuts, the kit's values, which the database keeps too"]
    for cut, ohms in CUT_OHMS.items():
        lines.append("set_layer_rc -via %-7s -resistance %.5e" % (cut, ohms / 1e3))
    for corner, scale in CAP_SCALE.items():
        lines += ["", "# " + corner]
        for layer, cap, res in zip(LAYERS, cap_per_um, res_per_um):
            if cap == 0 or res == 0:
                continue
            lines.append("set_layer_rc -corner %-4s -layer %-6s -resistance %.5e -capacitance %.5e"
                         % (corner, layer, res / 1e3, cap * scale / 1e3))
        for use, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            length, cap, res, _ = totals[use]
            lines.append("set_wire_rc -corner %-4s %-7s -resistance %.5e -capacitance %.5e"
                         % (corner, flag, res / length / 1e3, cap * scale / length / 1e3))
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")

    for layer, cap, res in zip(LAYERS, cap_per_um, res_per_um):
        print("%-6s %.4f fF/um  %.4f ohm/um" % (layer, cap, res))
    for use, (length, cap, res, via_ohms) in totals.items():
        if length:
            print("%-6s %.0f um  %.4f fF/um  %.4f ohm/um  vias %.0f ohm" % (use, length, cap / length, res / length, via_ohms))
    print("%d nets, capacitance error %.1f%%" % (used, 100 * error))


if __name__ == "__main__":
    main()
