#!/usr/bin/env python3
"""SRAM Liberty without power"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram_256x128.lib"
GROUPS = ("internal_power", "leakage_power")


def fail(message):
    print(f"strip_liberty_power: {message}")
    print("STRIP LIBERTY POWER FAIL")
    sys.exit(1)


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError(f"unbalanced braces after offset {start}")


def strip(text):
    removed = {name: 0 for name in GROUPS}
    pattern = re.compile(r"^[ \t]*(" + "|".join(GROUPS) + r")\s*\([^)]*\)\s*\{", re.MULTILINE)
    while match := pattern.search(text):
        end = closing_brace(text, match.end() - 1)
        if end + 1 < len(text) and text[end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end + 1:]
        removed[match.group(1)] += 1

    # The cell's own leakage is an attribute, not a group, and counts as power all the same
    text, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", text, flags=re.MULTILINE)
    return text, removed, leakage


def read_back(path):
    tool = shutil.which("sta") or shutil.which("openroad")
    if not tool:
        return "no sta or openroad to read the result back"
    arguments = [tool, "-no_init", "-exit"] if tool.endswith("sta") else [tool, "-no_init", "-no_splash", "-exit"]
    script = path.with_suffix(".read.tcl")
    script.write_text(f"read_liberty {path}\nputs \"cells [llength [get_lib_cells */*]]\"\n")
    result = subprocess.run(arguments + [str(script)], capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"\b(Error|ERROR)\b", output) or not re.search(r"^cells 1$", output, re.MULTILINE):
        return output.strip() or f"exit code {result.returncode}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the SRAM Liberty with its power removed.")
    parser.add_argument("--input", type=Path, default=KIT_LIBERTY)
    parser.add_argument("--output", type=Path, default=ROOT / "build/views/fakeram_256x128_no_power.lib")
    options = parser.parse_args()

    # Read the kit's view
    print(f"strip_liberty_power: reading {options.input}")
    if not options.input.is_file():
        fail(f"missing {options.input}")
    text = options.input.read_text()

    # Keep generated views out of the repository
    output = options.output.resolve()
    build = (ROOT / "build").resolve()
    if build not in output.parents:
        fail(f"{options.output} is not under build/")

    # Remove the power groups
    try:
        stripped, removed, leakage = strip(text)
    except ValueError as error:
        fail(str(error))
    for name, count in removed.items():
        print(f"strip_liberty_power: removed {count} {name} groups")
    print(f"strip_liberty_power: removed {leakage} cell_leakage_power attributes")
    if not any(removed.values()):
        fail("no power group was found")
    if stripped.count("{") != stripped.count("}"):
        fail("the result has unbalanced braces")
    left = re.findall(r"\b(internal_power|leakage_power|cell_leakage_power)\s*[(:]", stripped)
    if left:
        fail(f"{len(left)} power entries are left")

    # Write and read back
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(stripped)
    print(f"strip_liberty_power: wrote {output}")
    problem = read_back(output)
    if problem:
        fail(f"the copy does not read back: {problem}")
    print("strip_liberty_power: the copy reads back with one cell")
    print("STRIP LIBERTY POWER PASS")


if __name__ == "__main__":
    main()
