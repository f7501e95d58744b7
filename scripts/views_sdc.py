#!/usr/bin/env python3
# ==============================================================================
# views_sdc.py  Port constraints of the macro for the chip
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
KEPT = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
        "set_input_delay", "set_output_delay")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Chip SDC of the macro from the corner sessions' constraints")
    parser.add_argument("--slow", nargs=2, required=True, metavar=("SDC", "PORTS"))
    parser.add_argument("--fast", nargs=2, required=True, metavar=("SDC", "PORTS"))
    parser.add_argument("--slow-output", required=True)
    parser.add_argument("--fast-output", required=True)
    parser.add_argument("output")
    return parser.parse_args()


def references(file):
    """Early and late clock arrival of each reference pin, in ns."""
    arrivals = {}
    for line in open(file):
        match = re.match(r"reference \{?([^ }]+)\}? (\S+) (\S+)$", line.strip())
        if match:
            arrivals[match[1]] = (float(match[2]), float(match[3]))
    return arrivals


def commands(file):
    for line in open(file):
        line = line.strip()
        if line.split(" ", 1)[0] in KEPT and (line.startswith("create_clock") or "[get_ports" in line or
                                               line.startswith("set_clock_uncertainty")):
            yield line


def resolve(line, arrivals, side):
    """A port delay with its reference pin's clock arrival added in, so that it counts from the clock port."""
    match = REFERENCE.search(line)
    if not match:
        return line
    early, late = arrivals[match[1]]
    words = line[:match.start()].split() + line[match.end():].split()
    value = float(words[1])
    arrival = late if side == "max" else early
    value += arrival if words[0] == "set_input_delay" else -arrival
    words[1] = f"{value:.4f}"
    return " ".join(words)


SECTIONS = {
    "create_clock": "Clocks", "set_clock_uncertainty": "Clocks", "set_case_analysis": "Mode",
    "set_driving_cell": "Drivers and loads", "set_load": "Drivers and loads",
    "set_input_delay": "Port delays", "set_output_delay": "Port delays",
}


def port_list(ports):
    """[get_ports {...}] with about eight ports a line."""
    rows = [" ".join(ports[at:at + 8]) for at in range(0, len(ports), 8)]
    return "[get_ports {" + " \\\n    ".join(rows) + "}]"


def write_sdc(path, head, sides):
    """The kept commands, with the max side of one corner's delays and the min side of another's."""
    grouped, order = defaultdict(list), []

    def add(line):
        match = PORTS.search(line)
        key = line[:match.start()].rstrip() if match else line
        if key not in grouped:
            order.append(key)
        grouped[key] += match[1].split() if match else []

    for line in commands(sides["max"][0]):
        if line.split(" ", 1)[0] not in ("set_input_delay", "set_output_delay"):
            add(line)
    for side, (sdc, arrivals) in sides.items():
        for line in commands(sdc):
            if line.split(" ", 1)[0] not in ("set_input_delay", "set_output_delay"):
                continue
            flags = line.split()
            if "-max" not in flags and "-min" not in flags:
                line = re.sub(r"( -clock \[get_clocks \{[^}]+\}\])", rf"\1 -{side}", line, count=1)
            elif f"-{side}" not in flags:
                continue
            try:
                add(resolve(line, arrivals, side))
            except KeyError as missing:
                sys.exit(f"views_sdc: no clock arrival for the reference pin {missing}")

    ranks = list(dict.fromkeys(SECTIONS.values()))
    lines, current = list(head), None
    for key in sorted(order, key=lambda key: ranks.index(SECTIONS[key.split(" ", 1)[0]])):
        if SECTIONS[key.split(" ", 1)[0]] != current:
            current = SECTIONS[key.split(" ", 1)[0]]
            lines += ["", "# " + "-" * 78, f"# {current}", "# " + "-" * 78, ""]
        lines.append(f"{key} {port_list(grouped[key])}" if grouped[key] else key)
    Path(path).write_text("\n".join(lines) + "\n")
    return len(order)


def banner(name, text):
    return ["# " + "=" * 78, f"# {name}  {text}", "# " + "=" * 78, ""]


def main():
    arguments = parse_arguments()
    slow = (arguments.slow[0], references(arguments.slow[1]))
    fast = (arguments.fast[0], references(arguments.fast[1]))

    head = banner(Path(arguments.output).name, "Port constraints of the macro, from views_sdc.py") + [
        "# Port delays count from the clock edge at the macro's clock pin. Each holds",
        "# the block's budget and the clock arrival at the register nearest the mean,",
        "# the slow corner's late arrival in -max and the fast corner's early one in",
        "# -min.",
    ]
    count = write_sdc(arguments.output, head, {"max": slow, "min": fast})
    for corner, source, path in (("slow", slow, arguments.slow_output), ("fast", fast, arguments.fast_output)):
        head = banner(Path(path).name, f"Port constraints at the {corner} corner alone") + [
            f"# As the macro's SDC, with both sides of the port delays from the {corner} corner.",
        ]
        write_sdc(path, head, {"max": source, "min": source})
    print(f"views_sdc: {count} commands in {arguments.output}")


if __name__ == "__main__":
    main()
