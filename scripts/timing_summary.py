#!/usr/bin/env python3
"""Timing summary of the array's sessions"""

import argparse
import datetime
import os
import re
import subprocess
import sys

LEVELS = {
    "tile": "Tile",
    "array": "Array, tile by view",
    "flat": "Flat",
}
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "max", "hold": "min"}

FIGURE = re.compile(r"^(setup|hold) (worst slack|total negative slack) (-?\d+\.\d) ps$")
COUNT = re.compile(r"^(setup|hold) paths (\d+)$")
PIN = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+ [v^] (\S+) \((\S+)\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
INPUT = re.compile(r"^flat_timing: (?:tile netlist|top netlist|\S+ parasitics|constraints|SRAM view|tile view) (\S+)$")
FALLBACK = re.compile(r"^flat_timing: (\S+) missing, taking (\S+)$")
UNANNOTATED = re.compile(r"^flat_timing: (\d+) drivers with loads and without full parasitics")
ELAPSED = re.compile(r"^elapsed (\d+) s$")
COMMIT = re.compile(r"^commit ([0-9a-f]{7,40})$")
STARTED = re.compile(r"^started (\d+)$")

# Largest slack magnitude a constrained path can have here, in ps
BOUND = 1.0e6


class Unparsed(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def read_figures(path):
    figures = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip():
            continue
        match = FIGURE.match(line)
        if match:
            key = (match.group(1), match.group(2))
            value = float(match.group(3))
        else:
            match = COUNT.match(line)
            if not match:
                raise Unparsed(f"{path}:{number}: unparsed line: {line}")
            key = (match.group(1), "paths")
            value = int(match.group(2))
        if key in figures:
            raise Unparsed(f"{path}:{number}: {' '.join(key)} given twice")
        figures[key] = value
    for check in CHECKS:
        for item in ("worst slack", "total negative slack", "paths"):
            if (check, item) not in figures:
                raise Unparsed(f"{path}: no {check} {item}")
        if abs(figures[(check, "worst slack")]) > BOUND:
            raise Unparsed(f"{path}: no constrained {check} path")
    return figures


def read_paths(path, path_type):
    """Return the (slack, start, end) of each path of a report_checks report."""
    text = read(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    # Let the timer's warnings (a clock pair without a common period) precede the paths
    for line in blocks[0].splitlines():
        if line.strip() and not re.match(r"^Warning \d+: ", line):
            raise Unparsed(f"{path}: unparsed text ahead of the first path: {line}")
    paths = []
    for index, block in enumerate(blocks[1:], 1):
        lines = block.splitlines()
        start = re.match(r"^Startpoint: (\S+)", lines[0])
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\S+)$", block, re.M)
        arrival = re.search(r"^\s+-?\d+\.\d+\s+data arrival time$", block, re.M)
        required = re.search(r"^\s+-?\d+\.\d+\s+data required time$", block, re.M)
        tail = [line for line in lines if line.strip()]
        slack = SLACK.match(tail[-1]) if tail else None
        if not (start and end and kind and arrival and required and slack):
            raise Unparsed(f"{path}: path {index} is cut short or unparsed")
        if kind.group(1) != path_type:
            raise Unparsed(f"{path}: path {index} is of type {kind.group(1)}, not {path_type}")
        paths.append((float(slack.group(1)), *macro_pins(block, start.group(1), end.group(1))))
    if not paths:
        raise Unparsed(f"{path}: no paths")
    return paths


def macro_pins(block, start, end):
    """Name the pins where a path leaves or enters a macro (a tile view or an SRAM), whose instance alone is
    the start or end point."""
    arrival = block.split("data arrival time")[0]
    pins = [match.groups() for match in map(PIN.match, arrival.splitlines()) if match]
    for index, (pin, cell) in enumerate(pins):
        leaving = index + 1 == len(pins) or not pins[index + 1][0].startswith(start + "/")
        if pin.startswith(start + "/") and "_ASAP7_" not in cell and leaving:
            start = pin
            break
    if pins and pins[-1][0].startswith(end + "/") and "_ASAP7_" not in pins[-1][1]:
        end = pins[-1][0]
    return start, end


def read_session(folder, level, mode, corner):
    log = read(os.path.join(folder, "session.log"))
    if f"TIMING REPORTS WRITTEN ({level}, {mode}, {corner})" not in log:
        raise Unparsed(f"{folder}/session.log: the session did not finish")
    inputs, fallbacks, unannotated, elapsed, commit, started = [], [], None, None, None, None
    for line in log.splitlines():
        if match := INPUT.match(line):
            inputs.append(match.group(1))
        elif match := FALLBACK.match(line):
            fallbacks.append((match.group(1), match.group(2)))
        elif match := UNANNOTATED.match(line):
            unannotated = int(match.group(1))
        elif match := ELAPSED.match(line):
            elapsed = int(match.group(1))
        elif match := COMMIT.match(line):
            commit = match.group(1)
        elif match := STARTED.match(line):
            started = int(match.group(1))
    if None in (unannotated, elapsed, commit, started) or not inputs:
        raise Unparsed(f"{folder}/session.log: no inputs, annotation count, commit, start or run time")

    figures = read_figures(os.path.join(folder, "slack.rpt"))
    row = {"inputs": inputs, "fallbacks": fallbacks, "unannotated": unannotated, "elapsed": elapsed,
           "commit": commit, "started": started}
    for check, path_type in CHECKS.items():
        report = os.path.join(folder, f"{check}.rpt")
        paths = read_paths(report, path_type)
        if len(paths) != figures[(check, "paths")]:
            raise Unparsed(f"{report}: {len(paths)} paths against the session's {figures[(check, 'paths')]}")
        worst = min(paths, key=lambda path: path[0])
        if abs(worst[0] - figures[(check, "worst slack")]) > 0.11:
            raise Unparsed(f"{report}: worst path slack {worst[0]} ps against the session's "
                           f"{figures[(check, 'worst slack')]} ps")
        row[check] = (figures[(check, "worst slack")], figures[(check, "total negative slack")], worst[1], worst[2])

    # Refuse reports whose inputs were rewritten while the session ran or since
    for path in inputs:
        if not os.path.isfile(path):
            raise Unparsed(f"{path}, read by the {level} {mode} {corner} session, is gone")
        if os.path.getmtime(path) > started:
            raise Unparsed(f"{path} was written at {stamp([path])}, after the {level} {mode} {corner} session started")
    return row


def shorten(path, root):
    flow_home = os.environ.get("FLOW_HOME", "")
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    if flow_home and path.startswith(flow_home.rstrip(os.sep) + os.sep):
        return "$FLOW_HOME" + path[len(flow_home.rstrip(os.sep)):]
    return path


def group(paths, root):
    """Map each input's name, with the three corners' files folded into one, to its files."""
    names = {shorten(path, root): path for path in sorted(set(paths))}
    folded = {}
    for name, path in sorted(names.items()):
        key = name
        for members in (("SS", "TT", "FF"), ("slow", "typical", "fast")):
            pattern = re.compile(r"(?<![A-Za-z])(" + "|".join(members) + r")(?=\.\w+$)")
            match = pattern.search(name)
            if match:
                variants = [name[:match.start()] + member + name[match.end():] for member in members]
                if all(variant in names for variant in variants):
                    key = name[:match.start()] + "{" + ",".join(members) + "}" + name[match.end():]
                break
        folded.setdefault(key, []).append(path)
    return folded


def stamp(paths):
    """Return when the files were written, in UTC to the minute."""
    times = sorted(datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc) for path in paths)
    first, last = times[0].strftime("%Y-%m-%d %H:%M"), times[-1].strftime("%Y-%m-%d %H:%M")
    if first == last:
        return f"{first} UTC"
    if first[:10] == last[:10]:
        return f"{first} to {last[11:]} UTC"
    return f"{first} to {last} UTC"


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Unparsed(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def cell(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the sessions, LEVEL/MODE/CORNER")
    parser.add_argument("--out", required=True, help="summary to write")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    root = arguments.root

    # Read every session
    rows = {}
    try:
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    folder = os.path.join(arguments.reports, level, mode, corner)
                    rows[(level, mode, corner)] = read_session(folder, level, mode, corner)
                    setup, hold = rows[(level, mode, corner)]["setup"], rows[(level, mode, corner)]["hold"]
                    print(f"timing_summary: {level} {mode} {corner}: setup {setup[0]:.1f} ps, hold {hold[0]:.1f} ps")
        tracked = ["scripts/flat_timing.tcl", "constraints"]
        changed = git(root, "status", "--porcelain", "--", *tracked).splitlines()
    except Unparsed as error:
        print(f"timing_summary: {error}")
        print("TIMING SUMMARY FAIL")
        sys.exit(1)

    inputs = [path for row in rows.values() for path in row["inputs"]]
    # Name every commit that was checked out while the sessions ran, in order
    commits = []
    for row in sorted(rows.values(), key=lambda row: row["started"]):
        if row["commit"] not in commits:
            commits.append(row["commit"])
    if len(commits) == 1:
        commit = f"commit {commits[0]}"
    else:
        commit = "commits " + ", ".join(commits[:-1]) + f" and {commits[-1]}"
    fallbacks = sorted({pair for row in rows.values() for pair in row["fallbacks"]})
    finished = max(os.path.getmtime(os.path.join(arguments.reports, *key, "session.log")) for key in rows)
    finished = datetime.datetime.fromtimestamp(finished, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    total = sum(row["elapsed"] for row in rows.values())
    flat = [row for key, row in rows.items() if key[0] == "flat"]
    command = (f"python3 scripts/timing_summary.py --reports {shorten(os.path.abspath(arguments.reports), root)} "
               f"--out {shorten(os.path.abspath(arguments.out), root)}")

    lines = [
        f".. Generated by scripts/timing_summary.py from the sessions of make timing-reports at {commit},",
        f"   finished {finished} ({command}).",
        "",
        "Timing summary",
        "==============",
        "",
        f"Each row comes from its own OpenSTA session (sta -threads 2) at {commit}"
        + (" with uncommitted changes to " + ", ".join(sorted({line[3:] for line in changed})) if changed else "")
        + ". The sessions read these files, each written before the first session that read it started:",
        "",
    ]
    # Date the design's files only, since the kit's carry no real dates
    for name, paths in group(inputs, root).items():
        lines.append(f"- {cell(name)}" + ("" if name.startswith("$FLOW_HOME") else f" ({stamp(paths)})"))
    lines += [
        "",
        "The tile is timed alone with its own constraints. The array is timed with each tile by its Liberty view"
        " of the corner, and flat with both netlists and their parasitics. The standard cells take the ASAP7"
        " NLDM views of the corner with the clock gates' when conditions cleared, and the SRAMs their typical view"
        " derated by 10% each way. Clocks are propagated, and the func mode of the array includes the operand bus"
        " multicycle path. Slacks and total negative slacks (TNS) are in ps.",
        "",
    ]
    for wanted, taken in fallbacks:
        lines += [f"Note that {cell(shorten(wanted, root))} was missing, so"
                  f" {cell(shorten(taken, root))} was timed in its place.", ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Mode",
        "     - Corner",
        "     - Setup slack",
        "     - Setup TNS",
        "     - Hold slack",
        "     - Hold TNS",
        "     - Worst setup path",
        "     - Worst hold path",
        "     - Loaded drivers without parasitics",
    ]
    for (level, mode, corner), row in rows.items():
        setup, hold = row["setup"], row["hold"]
        lines += [
            f"   * - {LEVELS[level]}",
            f"     - {mode}",
            f"     - {corner}",
            f"     - {setup[0]:.1f}",
            f"     - {setup[1]:.1f}",
            f"     - {hold[0]:.1f}",
            f"     - {hold[1]:.1f}",
            f"     - {cell(setup[2])} to {cell(setup[3])}",
            f"     - {cell(hold[2])} to {cell(hold[3])}",
            f"     - {row['unannotated']}",
        ]
    lines += [
        "",
        f"The {len(rows)} sessions took {total} s of run time in all, the flat ones about"
        f" {round(sum(row['elapsed'] for row in flat) / len(flat))} s each."
        " The paths themselves are in build/timing_reports/LEVEL/MODE/CORNER (setup.rpt and hold.rpt).",
        "",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"timing_summary: wrote {arguments.out}")
    print("TIMING SUMMARY DONE")


if __name__ == "__main__":
    main()
