#!/usr/bin/env python3
"""Derated input arcs of a timing view"""

import argparse
import csv
import re
import sys
from pathlib import Path

# write_timing_model's constraint arcs are scalars, to within its five decimals
TOLERANCE_PS = 0.01

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;\n', re.M)
ARC = re.compile(
    r'(related_pin : "(\w+)";\s*timing_type : (setup|hold)_rising;\s*'
    r'rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);)'
)


def fail(message):
    print(f"view arcs: {message}")
    sys.exit(1)


def read_table(path):
    values = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["pin"], row["clock"], row["check"], row["edge"])
                values[key] = (float(row["nominal_ps"]), float(row["derated_ps"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not values:
        fail(f"{path} holds no constraints")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--strict", action="store_true",
                        help="fail on any constraint that the timer cannot reproduce, rather than keep it")
    args = parser.parse_args()

    constraints = read_table(args.table)
    clocks = {key[1] for key in constraints}
    timed = {key[0] for key in constraints}
    kept = []
    differ = []
    text = args.liberty.read_text()
    starts = list(PIN.finditer(text))
    if not starts:
        fail(f"{args.liberty} has no input pins")

    # Rewrite pin by pin, each up to the next pin group
    pieces = [text[:starts[0].start()]]
    replaced = 0
    limited = 0
    worst = (0.0, "")
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        indent, pin = start.group(1), start.group(2)
        block = text[start.start():end]
        if pin in clocks:
            pieces.append(block)
            continue

        # Cap the input edge that the constraints assume
        header = start.group(0)
        block = header + f"{indent}  max_transition : {args.max_transition:g};\n" + block[len(header):]
        limited += 1

        def derate(match):
            nonlocal replaced, worst
            clock, check = match.group(2), match.group(3)
            values = []
            for edge, value in (("rise", match.group(4)), ("fall", match.group(6))):
                key = (pin, clock, check, edge)
                if key not in constraints:
                    # A pin's arcs to another clock than its own are crossings, which the session
                    # cannot time from the pin; they keep the model's value
                    if pin not in timed and args.strict:
                        fail(f"no {check} constraint for {pin} ({edge}, {clock}) in {args.table}")
                    kept.append(f"{pin} {check} {edge} ({clock})")
                    values.append(value)
                    continue
                nominal, derated = constraints[key]
                if abs(nominal - float(value)) > TOLERANCE_PS:
                    if args.strict:
                        differ.append(f"{pin} {check} {edge}: the view has {value} ps, the timer {nominal:.5f} ps without derates")
                    kept.append(f"{pin} {check} {edge} ({clock})")
                    values.append(value)
                    continue
                if abs(derated - nominal) > abs(worst[0]):
                    worst = (derated - nominal, f"{pin} {check} {edge}")
                values.append(f"{derated:.5f}")
                replaced += 1
            return match.group(1) + values[0] + match.group(5) + values[1] + match.group(7)

        pieces.append(ARC.sub(derate, block))

    if differ:
        for line in differ:
            print(f"view arcs: {line}")
        fail(f"{len(differ)} constraints of {args.liberty} differ from the timer's")
    if not replaced:
        fail(f"{args.liberty} has no setup or hold arcs on its inputs")
    args.liberty.write_text("".join(pieces))
    print(f"view arcs: {args.liberty}: {replaced} constraints derated on {limited} inputs, "
          f"max_transition {args.max_transition:g} ps; largest change {worst[0]:+.1f} ps ({worst[1]})")
    if kept:
        print(f"view arcs: {len(kept)} crossing or excepted constraints kept as written: {', '.join(kept[:6])}"
              + (" and more" if len(kept) > 6 else ""))


if __name__ == "__main__":
    main()
