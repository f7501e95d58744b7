#!/usr/bin/env python3
# ==============================================================================
# fill_bound.py  Slack and capacitance with and without grounded fill
# ==============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

# The fill must raise the total wire capacitance by at least this much at
# every corner, and each sample net by more than the rounding of the SPEF.
# A net under MIN_SAMPLE_FF is listed but not judged: run full-6's worst
# path held a chain of abutted buffers whose nets of 0.65 to 3.5 fF have no
# fill within reach.
MIN_TOTAL_GAIN_PCT = 1.0
MIN_NET_GAIN_PCT   = 0.05
MIN_SAMPLE_FF      = 10.0

LARGEST_NETS = 10

# Slacks from the report and the endpoint table agree to the report's rounding.
SLACK_TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Judge the grounded-fill bound: fill written, capacitance "
                                                 "gained, slack kept")
    parser.add_argument("--shapes", help="rectangles from fill_shapes.py")
    parser.add_argument("--written", help="log of fill_odb.tcl")
    parser.add_argument("--without", help="sign-off output folder of the database without fill")
    parser.add_argument("--with", dest="filled", help="sign-off output folder of the database with fill")
    parser.add_argument("--nets", nargs="*", default=[], help="further sample nets")
    parser.add_argument("--reference", help="sign-off output folder that the run without fill must equal")
    parser.add_argument("--report")
    parser.add_argument("--same-inputs", action="store_true",
                        help="only tell whether the inputs recorded in --without are unchanged")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------

def shape_counts(path):
    counts = dict.fromkeys(LAYERS, 0)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in counts or not all(re.fullmatch(r"-?\d+", f) for f in fields[1:]):
                raise Unreadable(f"{path} line {number}: '{line.strip()}'")
            counts[fields[0]] += 1
    return counts


def written_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"fill_odb: (\w+) +(\d+)$", line.strip())
            if found and found.group(1) in LAYERS:
                counts[found.group(1)] = int(found.group(2))
    return counts


# ------------------------------------------------------------------------------
# Sign-off output
# ------------------------------------------------------------------------------

def load_report(folder):
    path = Path(folder) / "report.json"
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")


def slack_figures(report, folder):
    """Setup and hold WNS by mode and corner, from the report's figures."""
    found = {}
    for key, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_((?:slow|fast|typ)\w*)_ns", key)
        if match:
            kind, mode, corner = match.groups()
            found[(mode, corner, kind)] = value
    if not found:
        raise Unreadable(f"{folder}/report.json has no slack figure by mode and corner")
    return found


def endpoint_slacks(folder, mode, corner):
    """Setup and hold slacks of every endpoint from the timer's table."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    slacks = {"setup": [], "hold": []}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Unreadable(f"{path} line {number}: '{line.strip()}'")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: '{line.strip()}'")
                slacks["setup" if fields[1] == "max" else "hold"].append(value)
    except OSError as error:
        raise Unreadable(str(error))
    if not slacks["setup"] or not slacks["hold"]:
        raise Unreadable(f"{path} holds no setup or no hold slack")
    return slacks


def timing_table(folder):
    report = load_report(folder)
    figures = slack_figures(report, folder)
    table = {}
    for (mode, corner, kind), worst in figures.items():
        values = endpoint_slacks(folder, mode, corner)[kind]
        if abs(min(values) - worst) > SLACK_TOLERANCE:
            raise Unreadable(f"{folder}: {kind} WNS {worst:.4f} ns in the report, {min(values):.4f} ns in the "
                             f"endpoint table of {mode} {corner}")
        table[(mode, corner, kind)] = (worst, sum(value for value in values if value < 0))
    return report, table


def failed_checks(report):
    failed = []
    for name, check in report.get("checks", {}).items():
        if check.get("status") not in ("pass", "n/a"):
            items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
            text = "; ".join(f"{item['name']}: {item.get('text', '')}" for item in items[:5])
            failed.append(f"{name} ({check.get('status')}) {text}")
    return failed


def wire_capacitance(report, folder):
    figures = report.get("checks", {}).get("parasitics", {}).get("figures", {})
    found = {}
    for key, figure in figures.items():
        match = re.fullmatch(r"wire_capacitance_(\w+)_pf", key)
        if match:
            found[match.group(1)] = figure["value"]
    if not found:
        raise Unreadable(f"{folder}/report.json has no wire capacitance figure")
    return found


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance in pF of each net, and the net that each driver pin drives."""
    names, capacitance, drivers = {}, {}, {}
    unit = None
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}.get(fields[2].upper()) if len(fields) == 3 else None
                if scale is None:
                    raise Unreadable(f"{path}: '{line.strip()}'")
                unit = float(fields[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2])
                section = "net"
            elif section == "net" and line.startswith("*I ") and " O " in line:
                pin = line.split()[1]
                instance, _, terminal = pin.rpartition(":")
                drivers[unescape(names.get(instance, instance)) + "/" + terminal] = net
            elif section == "net" and line.startswith("*P ") and line.split()[2:3] == ["I"]:
                port = line.split()[1]
                drivers[unescape(names.get(port, port))] = net
    if unit is None or not capacitance:
        raise Unreadable(f"{path} has no *C_UNIT or no net")
    return {net: value * unit for net, value in capacitance.items()}, drivers


def worst_path_drivers(folder, mode, corner):
    """Driver pins of the data part of the worst setup path."""
    path = Path(folder) / "timing" / mode / corner / "setup.rpt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    start = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        raise Unreadable(f"{path} has no path")
    # an input port's kind follows its name on the same line
    start = re.sub(r"\s*\(.*\)$", "", start)
    pins = []
    in_data = False
    for line in lines:
        if "data arrival time" in line:
            break
        match = re.match(r"\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [\^v] (\S+)(?: \((\S+)\))?$", line)
        if not match:
            continue
        pin = match.group(1)
        if pin == start or pin.startswith(start + "/"):
            in_data = True
        if in_data:
            pins.append(pin)
    if not pins:
        raise Unreadable(f"{path}: no driver after the startpoint {start}")
    return pins


# ------------------------------------------------------------------------------
# Reuse of a run
# ------------------------------------------------------------------------------

def same_inputs(folder):
    """True when every input that the run recorded has its recorded content."""
    try:
        inputs = load_report(folder).get("inputs", {})
    except Unreadable:
        return False
    if not inputs or "slack" not in load_report(folder).get("checks", {}):
        return False
    for name, digest in inputs.items():
        sha = hashlib.sha256()
        try:
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
        except OSError:
            return False
        if sha.hexdigest() != digest:
            return False
    return True


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    text = ["  ".join(f"{str(cell):>{width}}" if index else f"{str(cell):<{width}}"
                      for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return [text[0], "-" * len(text[0])] + text[1:]


def main():
    arguments = parse_arguments()
    if arguments.same_inputs:
        return 0 if arguments.without and same_inputs(arguments.without) else 1
    if not arguments.shapes or not arguments.report:
        print("fill_bound: --shapes and --report are needed")
        return 2

    lines = []
    failures = []

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL  {text}")

    # --------------------------------------------------------------------------
    # Shapes read from the GDS and written into the database
    # --------------------------------------------------------------------------

    try:
        shapes = shape_counts(arguments.shapes)
        written = written_counts(arguments.written) if arguments.written else None
    except (OSError, Unreadable) as error:
        shapes, written = None, None
        fail(f"fill shapes unreadable: {error}")
    if shapes:
        lines.append("Fill rectangles by layer, read from the GDS and written into the database")
        lines.append("")
        rows = [[name, shapes[name], "-" if written is None else written.get(name, 0)] for name in LAYERS]
        lines += table(rows, ["layer", "from GDS", "written"])
        lines.append("")
        empty = [name for name in LAYERS if shapes[name] == 0]
        if empty:
            fail(f"fill shapes: none on {', '.join(empty)}")
        if written is not None and any(written.get(name, 0) != shapes[name] for name in LAYERS):
            fail("fill shapes: the database holds other counts than the GDS")

    if arguments.without is None or arguments.filled is None or failures:
        return finish(arguments.report, lines, failures)

    # --------------------------------------------------------------------------
    # Slack by mode and corner
    # --------------------------------------------------------------------------

    runs = {}
    for label, folder in (("without", arguments.without), ("with", arguments.filled)):
        try:
            runs[label] = timing_table(folder)
        except Unreadable as error:
            fail(f"run {label} fill unreadable: {error}")
    reference = None
    if arguments.reference:
        try:
            reference = timing_table(arguments.reference)[1]
        except Unreadable as error:
            fail(f"reference run unreadable: {error}")
    if len(runs) < 2:
        return finish(arguments.report, lines, failures)

    (report_without, without), (report_with, filled) = runs["without"], runs["with"]
    if set(without) != set(filled):
        fail("timing: the two runs have other modes or corners")
    corners = sorted({corner for _, corner, _ in without})
    if not any(corner.startswith("slow") for corner in corners) or \
       not any(corner.startswith("fast") for corner in corners):
        fail(f"timing: a slow and a fast corner are needed, the runs have {', '.join(corners)}")

    lines.append("Worst and total negative slack in ns, without and with the fill")
    lines.append("")
    rows = []
    for key in sorted(without, key=lambda key: (key[2] != "setup", key[0], key[1])):
        mode, corner, kind = key
        worst, total = without[key]
        worst_filled, total_filled = filled.get(key, (math.nan, math.nan))
        rows.append([mode, corner, kind, f"{worst:+.3f}", f"{worst_filled:+.3f}", f"{worst_filled - worst:+.3f}",
                     f"{total:.3f}", f"{total_filled:.3f}"])
    lines += table(rows, ["mode", "corner", "check", "WNS without", "WNS with", "change", "TNS without",
                          "TNS with"])
    lines.append("")
    if reference is not None:
        moved = [key for key in without if key not in reference or abs(without[key][0] - reference[key][0]) >
                 SLACK_TOLERANCE]
        if moved:
            fail(f"reference: the run without fill differs in {', '.join('/'.join(key) for key in moved)}")
        else:
            lines.append(f"The run without fill equals the reference run {arguments.reference} in every WNS.")
            lines.append("")
    for (mode, corner, kind), (worst, total) in sorted(filled.items()):
        if not worst >= 0:
            fail(f"slack: {kind} {mode} {corner} is {worst:+.3f} ns with fill (TNS {total:.3f} ns)")

    for label, report in (("without", report_without), ("with", report_with)):
        for text in failed_checks(report):
            fail(f"run {label} fill: {text}")

    # --------------------------------------------------------------------------
    # Capacitance
    # --------------------------------------------------------------------------

    try:
        total_without = wire_capacitance(report_without, arguments.without)
        total_with = wire_capacitance(report_with, arguments.filled)
        typical = next(corner for corner in corners if corner.startswith("typ"))
        spef_without, drivers = read_spef(Path(arguments.without) / "parasitics" / f"{typical}.spef")
        spef_with, _ = read_spef(Path(arguments.filled) / "parasitics" / f"{typical}.spef")
        modes = sorted({mode for mode, _, _ in without})
        mode = "func" if "func" in modes else modes[0]
        slow = next(corner for corner in corners if corner.startswith("slow"))
        path_pins = worst_path_drivers(arguments.without, mode, slow)
    except (Unreadable, StopIteration) as error:
        fail(f"capacitance unreadable: {error or 'no typical corner'}")
        return finish(arguments.report, lines, failures)

    lines.append("Wire capacitance of all nets in pF")
    lines.append("")
    rows, short = [], []
    for corner in sorted(total_without):
        before, after = total_without[corner], total_with.get(corner, math.nan)
        gain = 100 * (after - before) / before
        rows.append([corner, f"{before:.1f}", f"{after:.1f}", f"{gain:+.2f}%"])
        if not gain >= MIN_TOTAL_GAIN_PCT:
            short.append(f"capacitance: the total at {corner} gains {gain:+.2f}%, under {MIN_TOTAL_GAIN_PCT}%")
    lines += table(rows, ["corner", "without", "with", "change"])
    lines.append("")
    for text in short:
        fail(text)

    samples = []
    for pin in path_pins:
        if pin in drivers:
            samples.append((drivers[pin], pin))
        else:
            fail(f"capacitance: no net in the SPEF is driven by {pin}")
    for net in sorted(spef_without, key=spef_without.get, reverse=True)[:LARGEST_NETS]:
        samples.append((net, "largest"))
    for net in arguments.nets:
        samples.append((net, "named"))

    lines.append(f"Sample nets at {typical} in fF: the worst setup path of {mode} at {slow}, the "
                 f"{LARGEST_NETS} largest nets and any named")
    lines.append("")
    rows, short = [], []
    seen = set()
    for net, source in samples:
        if net in seen:
            continue
        seen.add(net)
        if net not in spef_without or net not in spef_with:
            short.append(f"capacitance: net {net} is missing from a SPEF")
            continue
        before, after = 1000 * spef_without[net], 1000 * spef_with[net]
        gain = 100 * (after - before) / before if before > 0 else math.nan
        if before < MIN_SAMPLE_FF:
            rows.append([net, source, f"{before:.2f}", f"{after:.2f}", f"{gain:+.2f}% (not judged)"])
            continue
        rows.append([net, source, f"{before:.2f}", f"{after:.2f}", f"{gain:+.2f}%"])
        if not gain > MIN_NET_GAIN_PCT:
            short.append(f"capacitance: net {net} gains {gain:+.2f}%")
    lines += table(rows, ["net", "driver or sample", "without", "with", "change"])
    lines.append("")
    for text in short:
        fail(text)
    return finish(arguments.report, lines, failures)


def finish(path, lines, failures):
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"fill-bound: {verdict}, {len(failures)} failures")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
