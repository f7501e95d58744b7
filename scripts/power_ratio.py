#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py  Standard-cell idle power against workload power
# ==============================================================================

import json
import sys


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ValueError(f"{path} has no power check")
    figures = report.get("figures", {})
    missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    macro = figures["macro_power_mw"]
    pads = figures.get("pad_power_mw", 0.0)
    return figures["power_mw"] - macro - pads, figures["power_mw"], macro


def main():
    if len(sys.argv) != 4:
        print("usage: power_ratio.py WORKLOAD_REPORT IDLE_REPORT MAX_PCT")
        return 2
    workload_path, idle_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        workload, workload_total, workload_macro = cell_power(workload_path)
        idle, idle_total, idle_macro = cell_power(idle_path)
    except (OSError, ValueError) as error:
        print(f"power-ratio: FAIL, {error}")
        return 1
    if workload <= 0.0:
        print(f"power-ratio: FAIL, workload standard-cell power is {workload:.3f} mW")
        return 1

    ratio = 100.0 * idle / workload
    print(f"workload: {workload_total:.3f} mW in all, {workload_macro:.3f} mW in SRAMs, "
          f"{workload:.3f} mW in standard cells")
    print(f"idle:     {idle_total:.3f} mW in all, {idle_macro:.3f} mW in SRAMs, "
          f"{idle:.3f} mW in standard cells")
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"power-ratio: {verdict}, idle standard-cell power is {ratio:.2f}% of the workload's "
          f"(at most {limit:g}%)")
    return 0 if ratio <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
