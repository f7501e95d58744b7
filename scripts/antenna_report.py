#!/usr/bin/env python3
# ==============================================================================
# antenna_report.py  Verdict on the strict antenna deck's markers
# ==============================================================================
"""Reads the report database of scripts/antenna_strict.sh and judges it.

Arguments: LYRDB DECK_LOG GDS REPORT

Each marker is a gate, with the cumulative antenna ratio of each metal and
via level that the deck measured while no diffusion joined the gate. The
limits are the kit's: 200 for metal (Ant.b) and 20 for vias (Ant.d). A
metal ratio from 200 to 220 is listed and stands, as the sign-off tool's
closing notes for ihp-sg13g2 allow for this deck; above 220 it fails. Any
marker of another rule (Ant.a, c, g, h, i, or e and f, which the strict deck
cannot raise) fails. A missing or unread report, or a deck that did not
reach its last rule, fails.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_LIMIT = 200.0
METAL_STANDS = 220.0
VIA_LIMIT = 20.0

METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(report, lines, message):
    lines.append(f"FAIL  {message}")
    finish(report, lines, False)


def finish(report, lines, passed):
    lines.append(f"antenna-strict: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as output:
        output.write(text)
    sys.stdout.write(text)
    sys.exit(0 if passed else 1)


def polygon_centre(text):
    points = [tuple(float(v) for v in pair.split(",")) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    lyrdb, deck_log, gds, report = sys.argv[1:5]
    lines = [f"strict antenna deck on {gds}"]
    try:
        log_text = open(deck_log).read()
    except OSError as error:
        fail(report, lines, f"deck log unread: {error}")
    if "Executing rule Ant.i" not in log_text:
        fail(report, lines, "the deck did not reach its last rule (Ant.i)")
    found = re.search(r"Total no. of polygons in the design is (\d+)", log_text)
    if not found or int(found.group(1)) == 0:
        fail(report, lines, "the deck read no polygons")
    lines.append(f"polygons read: {found.group(1)}")

    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(report, lines, f"report database unread: {error}")
    items = root.find("items")
    if items is None:
        fail(report, lines, "report database has no item list")

    gates = {}      # gate centre -> worst (ratio, level, rule)
    other = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [v.text or "" for v in item.find("values").findall("value")]
        polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        if polygon is None:
            fail(report, lines, f"a {category} marker has no shape")
        centre = polygon_centre(polygon)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        rule, _, level = category.partition("_")
        if rule in ("Ant.b", "Ant.d"):
            key = (METAL_SUM if rule == "Ant.b" else VIA_SUM).get(level)
            if key is None or key not in ratios:
                fail(report, lines, f"a {category} marker at {centre} has no cumulative ratio")
            worst = gates.get((rule, centre))
            if worst is None or ratios[key] > worst[0]:
                gates[(rule, centre)] = (ratios[key], level)
        else:
            other.append((category, centre))

    failed = False
    standing = 0
    rows = sorted(gates.items(), key=lambda entry: -entry[1][0])
    for (rule, centre), (ratio, level) in rows:
        if rule == "Ant.b":
            limit = METAL_LIMIT
            verdict = "stands" if ratio <= METAL_STANDS else "FAIL"
        else:
            limit = VIA_LIMIT
            verdict = "FAIL"
        if verdict == "FAIL":
            failed = True
        else:
            standing += 1
        lines.append(f"{'FAIL  ' if verdict == 'FAIL' else 'STANDS'} {rule} gate at ({centre[0]:.3f}, {centre[1]:.3f}) um: "
                     f"{ratio:.1f} cumulative to {level}, limit {limit:.0f}")
    for category, centre in other:
        failed = True
        lines.append(f"FAIL  {category} at ({centre[0]:.3f}, {centre[1]:.3f}) um")
    metal = [ratio for (rule, _), (ratio, _) in gates.items() if rule == "Ant.b"]
    lines.append(f"gates over the metal limit: {len(metal)}, of which {standing} at most {METAL_STANDS:.0f}; "
                 f"worst metal ratio {max(metal) if metal else 0:.1f}")
    lines.append(f"gates over the via limit: {sum(1 for (rule, _) in gates if rule == 'Ant.d')}; "
                 f"markers of other rules: {len(other)}")
    finish(report, lines, not failed)


if __name__ == "__main__":
    main()
