#!/usr/bin/env python3
"""Timing model arcs beside the level's own timing"""

import argparse
import bisect
import re
import sys
from pathlib import Path

KINDS = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}


def fail(message):
    print(f"handoff arcs: {message}", flush=True)
    print("HANDOFF ARCS FAIL")
    sys.exit(1)


def block(text, start):
    """The text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    fail("unbalanced braces in the Liberty")


def numbers(text, key):
    match = re.search(key + r'\s*\(\s*"([^"]*)"', text)
    return [float(value) for value in match.group(1).split(",")] if match else None


def arc_value(library, port, clock, kind, transition, load):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)', library)
    if not match:
        fail(f"the model has no pin {port}")
    pin = block(library, match.end())
    for timing in re.finditer(r"timing\s*\(\s*\)", pin):
        group = block(pin, timing.end())
        if f"timing_type : {KINDS[kind]};" not in group or f'related_pin : "{clock}";' not in group:
            continue
        table = re.search(TABLES[(kind, transition)] + r"\s*\(\s*\w+\s*\)", group)
        if not table:
            fail(f"{port}: no {TABLES[(kind, transition)]} in its {KINDS[kind]} arc")
        values = numbers(block(group, table.end()), "values")
        index = numbers(block(group, table.end()), "index_1")
        if index is None:
            return values[0]
        # Interpolate in the load, linearly and past the ends as the timer does
        at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
        low, high = index[at - 1], index[at]
        return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)
    fail(f"the model has no {KINDS[kind]} arc from {clock} at {port}")


def main():
    parser = argparse.ArgumentParser(description="Compare timing model arcs with the level's own timing.")
    parser.add_argument("--load", type=float, required=True, help="output load in fF, as in the constraints")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIBERTY", "TIMING"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = ["corner\tport\tarc\ttransition\tclock\tliberty_ps\ttiming_ps\tdifference_ps\tslack_ps"]
    for corner, liberty, timing in options.corner:
        for path in (liberty, timing):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                fail(f"missing or empty input {path}")
        library = Path(liberty).read_text()
        lines = Path(timing).read_text().splitlines()
        if len(lines) < 2:
            fail(f"{timing} holds no arc")
        for line in lines[1:]:
            port, arc, transition, clock, value, slack = line.split("\t")
            kind = "output" if arc == "output" else arc
            model = arc_value(library, port, clock, kind, transition, options.load)
            rows.append("\t".join([corner, port, arc, transition, clock, f"{model:.2f}", value,
                                   f"{model - float(value):+.2f}", slack]))
    Path(options.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    print("HANDOFF ARCS PASS")


if __name__ == "__main__":
    main()
