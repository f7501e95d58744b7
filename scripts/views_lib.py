#!/usr/bin/env python3
# ==============================================================================
# views_lib.py  Timing model with derated checks and the outline area
# ==============================================================================

import argparse
import re
import sys

SHARES = {"setup": (1, 2), "hold": (3, 4)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Finish the model that write_timing_model wrote")
    parser.add_argument("model")
    parser.add_argument("derates", help="port, then the derates' share of setup rise, setup fall, hold rise, hold fall")
    parser.add_argument("ports", help="the corner session's port figures, with the outline area")
    parser.add_argument("output")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    return parser.parse_args()


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth, at = 0, text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def shifted(table, amount):
    def add(match):
        values = [f"{float(value) + amount:.5f}" for value in match[1].split(",")]
        return 'values("' + ",".join(values) + '")'
    return re.sub(r'values\("([^"]+)"\)', add, table)


def derated_pin(body, shares):
    """A pin group with its setup and hold constraints moved by the derates' share."""
    out, at = [], 0
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        if timing.start() < at:
            continue
        end = group_end(body, timing.start())
        group = body[timing.start():end]
        kind = re.search(r"timing_type\s*:\s*(setup|hold)_", group)
        if kind:
            rise, fall = (shares[index] for index in SHARES[kind[1]])
            for edge, amount in (("rise", rise), ("fall", fall)):
                table = re.search(rf"{edge}_constraint\([^)]*\)\s*\{{", group)
                if table:
                    table_end = group_end(group, table.start())
                    group = group[:table.start()] + shifted(group[table.start():table_end], amount) + group[table_end:]
        out.append(body[at:timing.start()] + group)
        at = end
    return "".join(out) + body[at:]


def main():
    arguments = parse_arguments()
    text = open(arguments.model).read()

    outline = None
    for line in open(arguments.ports):
        words = line.split()
        if words and words[0] == "outline":
            outline = float(words[1])
    if outline is None:
        sys.exit(f"views_lib: {arguments.ports} gives no outline")
    text, count = re.subn(r"(\n\s*area\s*:\s*)[0-9.]+", rf"\g<1>{outline:.3f}", text, count=1)
    if not count:
        sys.exit("views_lib: the model has no area")

    # The model writes the supply ports as signal inputs. They become pg_pins
    # on the corner's voltage.
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage:
        sys.exit("views_lib: the model has no nominal voltage")
    text = text[:voltage.end()] + f";\n  voltage_map({arguments.power}, {voltage[1]});\n  voltage_map({arguments.ground}, 0.0)" \
        + text[voltage.end():]
    for supply, kind in ((arguments.power, "primary_power"), (arguments.ground, "primary_ground")):
        start = text.find(f'pin("{supply}")')
        if start < 0:
            sys.exit(f"views_lib: the model has no pin {supply}")
        end = group_end(text, start)
        text = text[:start] + f'pg_pin("{supply}") {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}' + text[end:]

    moved = 0
    for line in open(arguments.derates):
        words = line.split()
        port = words[0].strip("{}")
        shares = [0.0] + [float(value) for value in words[1:5]]
        if not any(shares):
            continue
        start = text.find(f'pin("{port}")')
        if start < 0:
            continue
        end = group_end(text, start)
        text = text[:start] + derated_pin(text[start:end], shares) + text[end:]
        moved += 1
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"views_lib: area {outline:.0f} um2, checks of {moved} inputs derated")


if __name__ == "__main__":
    main()
