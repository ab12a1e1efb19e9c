#!/usr/bin/env python3
"""List of the hand-off views"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = {"sumcheck_tile": "tile", "sumcheck_array": "top"}
CORNERS = {"slow": "slow (SS)", "typical": "typical (TT)", "fast": "fast (FF)"}
MODES = {"func": "functional", "shift": "scan shift", "capture": "scan capture"}


def describe(name, level):
    """What a view holds, from its file name."""
    which = LEVELS[level]
    suffix = name[len(level):]
    if suffix == ".gds":
        return f"layout of the {which}" + (", with the tile's layout merged in" if which == "top" else "")
    if suffix == ".lef":
        return f"abstract of the {which}"
    if suffix == ".v":
        return f"routed netlist of the {which}" + (", with the tiles and SRAMs as macros" if which == "top" else "")
    if suffix == "_scan_chains.tsv":
        return f"scan chains of the {which}'s own flops, in shift order"
    match = re.fullmatch(r"_(slow|typical|fast)\.lib", suffix)
    if match:
        return f"timing model at the {CORNERS[match.group(1)]} corner"
    match = re.fullmatch(r"_(slow|typical|fast)\.spef", suffix)
    if match:
        return f"parasitics of the sign-off extraction, {CORNERS[match.group(1)]} corner"
    match = re.fullmatch(r"_(func|shift|capture)_(slow|typical|fast)\.sdc", suffix)
    if match:
        return f"{MODES[match.group(1)]} constraints at the {CORNERS[match.group(2)]} corner"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the table of hand-off views.")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tile-final", required=True)
    parser.add_argument("--array-final", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", nargs="+", type=Path)
    options = parser.parse_args()

    rows = []
    for path in options.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"handoff readme: missing or empty view {path}")
            sys.exit(1)
        level = path.parent.name
        text = describe(path.name, level) if level in LEVELS else None
        if text is None:
            print(f"handoff readme: no description for {path}")
            sys.exit(1)
        rows.append((str(path.relative_to(options.root)), f"{path.stat().st_size:,}", text))

    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "")]) for column in range(2)]
    lines = [
        "Sumcheck array hand-off views",
        "",
        f"Written by flow/common/handoff_readme.py for make views at commit {options.commit}.",
        f"The tile's views are taken from {options.tile_final} and the top's from",
        f"{options.array_final}, with the parasitics of the sign-off extraction.",
        "",
        "The top's netlist holds the eight tiles and sixteen SRAMs as macros. Its GDS holds the tile's",
        "layout, but the SRAM cells are empty, because the kit has no layout of fakeram_256x128. Each",
        "timing model was written with one corner loaded, from the functional constraints without",
        "their driving cells, and the top's models count the tile by its own model of that corner.",
        "",
        "Each constraint file holds one mode at one corner, because its port delays are plain numbers",
        "that include the clock arrival on the final layout at that corner. Read with the netlist",
        "alone, it gives every port the slack that the committed constraints give on the layout.",
        "",
        "Note that write_timing_model leaves out the constraints' on-chip variation derates. Both",
        "levels' input constraints are timed again with the derates and an 80 ps input edge, which",
        "becomes each input's max_transition. In the top's models the constraints of inputs under an",
        "exception or across clocks (rst_n, hresetn and the scan ports among them) keep the nominal",
        "value. The clock-to-output arcs of both levels are nominal. They are about 5% shorter than in",
        "the derated timing of the level, so you must derate them yourself where your flow times a",
        "block by its model.",
        "",
        f"{'File':<{widths[0]}}  {'Bytes':>{widths[1]}}  Content",
    ]
    lines += [f"{name:<{widths[0]}}  {size:>{widths[1]}}  {text}" for name, size, text in rows]
    options.out.write_text("\n".join(lines) + "\n")
    print(f"handoff readme: {len(rows)} views listed in {options.out}")


if __name__ == "__main__":
    main()
