#!/usr/bin/env python3
# ==============================================================================
# coarse_ops.py  Coarse operator bits by unit before mapping
# ==============================================================================
"""Operator bits per unit of the flow's elaborated design, before mapping.

Usage: coarse_ops.py LABEL=CANONICAL_RTLIL [LABEL=CANONICAL_RTLIL ...]

CANONICAL_RTLIL is the flow's 1_1_yosys_canonicalize.rtlil. Yosys runs the
coarse part of the flow's synthesis on it (synth -run :fine, hierarchy kept)
and reports each module's cells with their widths (stat -width). A cell of
width W counts W bits. Multiplexers are $mux, $pmux, $bmux, $bwmux, $demux
and $shiftx; adders are $alu, $add, $sub, $neg and $macc; comparators are
$eq, $ne, $lt, $le, $gt, $ge, $eqx and $nex. Any other cell type that is not
a flop, memory, logic gate or reduction stops the script.
"""

import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CLASSES = [
    ("multiplexer", r"\$(mux|pmux|bmux|bwmux|demux|shiftx)$"),
    ("adder", r"\$(alu|add|sub|neg|macc|mul)$"),
    ("comparator", r"\$(eq|ne|lt|le|gt|ge|eqx|nex)$"),
    ("flop", r"\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|dlatch)$"),
    ("logic", r"\$(and|or|xor|xnor|not|logic_and|logic_or|logic_not|reduce_and|reduce_or|"
              r"reduce_xor|reduce_xnor|reduce_bool|shl|shr|sshl|sshr|shift)$"),
    ("memory", r"\$mem_v2$"),
]


def classify(kind):
    for name, pattern in CLASSES:
        if re.match(pattern, kind):
            return name
    return None


def run(rtlil):
    with tempfile.TemporaryDirectory() as work:
        stat = os.path.join(work, "stat.txt")
        script = os.path.join(work, "coarse.ys")
        with open(script, "w") as handle:
            handle.write(f"read_rtlil {rtlil}\n"
                         "hierarchy -check -top sandspit_yc\n"
                         "synth -top sandspit_yc -run :fine\n"
                         f"tee -q -o {stat} stat -width\n")
        result = subprocess.run(["yosys", "-q", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"coarse_ops: yosys failed on {rtlil}\n{result.stderr[-2000:]}")
        return open(stat).read()


def unit_of(module):
    # derived modules are named TYPE$sandspit_yc.u_unit... ; the top is sandspit_yc
    match = re.match(r"[^$]+\$sandspit_yc\.([^.]+)", module)
    if match:
        return match.group(1)
    if module == "sandspit_yc":
        return "(top)"
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for arg in sys.argv[1:]:
        label, path = arg.split("=", 1)
        text = run(path)
        bits = defaultdict(lambda: defaultdict(int))
        module = None
        for line in text.splitlines():
            if line.startswith("=== design hierarchy ==="):
                break
            match = re.match(r"=== (\S+) ===", line)
            if match:
                module = match.group(1).lstrip("\\")
                continue
            match = re.match(r"\s+(\d+)\s+(\$[a-z_]+?)((?:_\d+)+)$", line)
            if not match or module is None:
                continue
            count, kind, widths = int(match.group(1)), match.group(2), match.group(3)
            cls = classify(kind)
            if cls is None:
                sys.exit(f"coarse_ops: cell type {kind} in {module} has no class")
            width = int(widths.split("_")[1])
            unit = unit_of(module)
            if unit is None:
                if module.startswith("yc_") or module.startswith("RM_"):
                    continue
                sys.exit(f"coarse_ops: module {module} belongs to no unit")
            bits[unit][cls] += count * width
        if not bits:
            sys.exit(f"coarse_ops: no cells read for {label}")
        names = [name for name, _ in CLASSES]
        print(f"== {label}: {path}")
        print("   " + f"{'unit':<22}" + "".join(f"{n:>13}" for n in names))
        for unit in sorted(bits, key=lambda u: -sum(bits[u].values())):
            print("   " + f"{unit:<22}" + "".join(f"{bits[unit][n]:>13}" for n in names))
        print()


if __name__ == "__main__":
    main()
