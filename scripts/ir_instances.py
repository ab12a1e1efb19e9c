#!/usr/bin/env python3
"""Static drop per tile instance"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import threading
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
RAILS = ("VDD", "VSS")
TILE_COUNT = 8


class CannotRun(Exception):
    pass


def note(text):
    print(f"ir_instances: {text}", flush=True)


def fail(text):
    note(text)
    print("IR INSTANCES FAIL", flush=True)
    sys.exit(1)


def need(path):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


def tcl_string(text):
    return "{" + str(text) + "}"


def read_sources(path):
    data = tomllib.loads(need(path).read_text())
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise CannotRun(f"{path} has no [power.sources] table")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise CannotRun(f"{path} has no feed points for {rail}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise CannotRun(f"{path}: cannot read the {rail} feed point {point}")
    return sources


def read_macro_watts(path):
    data = tomllib.loads(need(path).read_text())
    budgets = data.get("power", {}).get("macro_mw", {})
    if not budgets:
        raise CannotRun(f"{path} gives no macro power ([power] macro_mw)")
    return {name: milliwatts / 1000 for name, milliwatts in budgets.items()}


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def describe_run(options):
    """Command, databases and commit of this run, for the maps and the log."""
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "scripts/ir_instances.py",
                              "scripts/ir_instances.tcl", "scripts/ir_map.py"], capture_output=True, text=True).stdout
    if changed.strip():
        commit += " with uncommitted scripts/ir_*"
    return (f"scripts/ir_instances.py --mode {options.mode} --scale {options.scale}; "
            f"top {options.top_odb} md5 {digest(options.top_odb)}; tile {options.tile_odb} md5 {digest(options.tile_odb)}; "
            f"commit {commit}")


def write_settings(path, options, sources, macro_watts):
    lines = [
        f"set top_odb {tcl_string(need(options.top_odb))}",
        f"set tile_odb {tcl_string(need(options.tile_odb))}",
        f"set top_power {tcl_string(need(options.top_power))}",
        f"set tile_power {tcl_string(need(options.tile_power))}",
        f"set out_dir {tcl_string(options.out)}",
        f"set mode {options.mode}",
        f"set scale {options.scale!r}",
        f"set supply {options.supply!r}",
        f"set threads {options.threads}",
        f"set tile_count {TILE_COUNT}",
        f"set feed_size {options.feed_size!r}",
        f"set sheet_ohms {{M8 {options.m8_ohms!r} M9 {options.m9_ohms!r}}}",
        "set macro_watts [dict create " + " ".join(f"{name} {watts!r}" for name, watts in macro_watts.items()) + "]",
        "set sources [dict create]",
    ]
    for rail in RAILS:
        points = " ".join(f"{{{layer} {x!r} {y!r}}}" for layer, x, y in sources[rail])
        lines.append(f"dict set sources {rail} [list {points}]")
    path.write_text("\n".join(lines) + "\n")


def solve(options, settings):
    log_path = options.out / "openroad.log"
    command = ["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts/ir_instances.tcl")]
    environment = dict(os.environ, IR_SETTINGS=str(settings))
    note(f"running {' '.join(command)} (log {log_path})")
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment, cwd=options.out)
            watchdog = threading.Timer(options.timeout, process.kill)
            watchdog.start()
            for line in process.stdout:
                log.write(line)
                if line.startswith(("ir_instances:", "Error", "[ERROR")) or "Worstcase IR drop" in line \
                        or "Total power" in line:
                    print(line.rstrip(), flush=True)
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
    except FileNotFoundError:
        raise CannotRun("openroad is not on the PATH")
    if timed_out:
        raise CannotRun(f"openroad took longer than {options.timeout} s and was stopped")
    log_text = log_path.read_text()
    if status != 0 or "ir_instances: done" not in log_text:
        errors = [line for line in log_text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CannotRun(f"openroad stopped with status {status}: {errors[-1] if errors else 'see the log'}")
    return log_text


def check_power(log_text):
    """The solver's total power of each rail must equal the power applied."""
    applied = sum(float(value) for value in re.findall(r"^ir_instances: (?:top power|\S+: \d+ grid shapes and \d+ cells,) "
                                                        r"([\d.]+) mW", log_text, re.MULTILINE))
    lumped = re.search(r"^ir_instances: each tile drawn as one load of ([\d.]+) mW", log_text, re.MULTILINE)
    if lumped:
        applied += TILE_COUNT * float(lumped.group(1))
    totals = [float(value) * 1000 for value in re.findall(r"^Total power\s*:\s*([-\d.e+]+) W", log_text, re.MULTILINE)]
    if len(totals) != len(RAILS):
        raise CannotRun(f"found {len(totals)} solver reports in the log, not {len(RAILS)}")
    for rail, total in zip(RAILS, totals):
        if abs(total - applied) > 0.01 * applied:
            raise CannotRun(f"the {rail} solve drew {total:.2f} mW, not the {applied:.2f} mW applied")
    return applied


def read_voltages(path):
    rows = []
    with open(need(path), newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {line} cannot be read: {row}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def read_outlines(path):
    outlines = {}
    with open(need(path)) as stream:
        for line in stream:
            name, *numbers = line.split()
            outlines[name] = tuple(float(number) for number in numbers)
    if "die" not in outlines or len(outlines) != TILE_COUNT + 1:
        raise CannotRun(f"{path} does not hold the die and {TILE_COUNT} tiles")
    return outlines


def worst_per_tile(rows, rail, supply, tiles, mode):
    """(drop in volts, instance, x, y, nodes) of each tile, and of the rest of the top."""
    worst = {tile: (-1.0, "", 0.0, 0.0, 0) for tile in tiles + ["top"]}
    pattern = re.compile(r"(u_tile_\d+)(\.|$)")
    for name, x, y, volts in rows:
        match = pattern.match(name)
        owner = match.group(1) if match and match.group(1) in tiles else "top"
        if mode == "flat" and owner != "top" and not match.group(2):
            raise CannotRun(f"the macro {name} is still in the flat grid")
        drop = volts if rail == "VSS" else supply - volts
        best = worst[owner]
        worst[owner] = (drop, name, x, y, best[4] + 1) if drop > best[0] else best[:4] + (best[4] + 1,)
    for tile in tiles:
        if worst[tile][4] == 0:
            raise CannotRun(f"no {rail} node of {tile} in the solution")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Solve the array's grid with every tile cell at its own virus power.")
    parser.add_argument("--top-odb", type=Path, default=ROOT / "build/signoff/sumcheck_array/layout/final.odb")
    parser.add_argument("--tile-odb", type=Path, default=ROOT / "build/signoff/sumcheck_tile/layout/final.odb")
    parser.add_argument("--top-power", type=Path, default=ROOT / "build/signoff/sumcheck_array/power/instances.tsv")
    parser.add_argument("--tile-power", type=Path, default=ROOT / "build/signoff/sumcheck_tile/power/instances.tsv")
    parser.add_argument("--bumps", type=Path, default=ROOT / "signoff/sumcheck_array.bumps.toml")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/sumcheck_array.limits.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ir_instances")
    parser.add_argument("--scale", type=float, default=1.25, help="times the virus power")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--mode", choices=("flat", "lumped"), default="flat")
    parser.add_argument("--m8-ohms", type=float, default=0.401, help="M8 sheet resistance, ohm a square")
    parser.add_argument("--m9-ohms", type=float, default=0.401, help="M9 sheet resistance, ohm a square")
    parser.add_argument("--feed-size", type=float, default=1.6, help="side of the square fed at each bump point, um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--compare", type=Path, help="folder of another solution's RAIL.voltage.csv to compare with")
    parser.add_argument("--maps", type=Path, help="folder for the maps, if not the work folder")
    options = parser.parse_args()
    options.out = options.out.resolve()

    # Solve both rails
    try:
        if options.scale <= 0:
            raise CannotRun(f"the power scale {options.scale} must be positive")
        options.out.mkdir(parents=True, exist_ok=True)
        for rail in RAILS:
            (options.out / f"{rail}.voltage.csv").unlink(missing_ok=True)
        sources = read_sources(options.bumps)
        macro_watts = read_macro_watts(options.limits)
        settings = options.out / "settings.tcl"
        write_settings(settings, options, sources, macro_watts)
        note(f"{options.mode} grid at {options.scale}x the virus power, {options.supply} V, limit {options.limit_pct}%")
        run = describe_run(options)
        note(f"run: {run}")
        log_text = solve(options, settings)
        applied = check_power(log_text)
        note(f"both solves drew the {applied:.2f} mW applied")
        outlines = read_outlines(options.out / "tiles.tsv")
        tiles = sorted(name for name in outlines if name != "die")
        solutions = {rail: read_voltages(options.out / f"{rail}.voltage.csv") for rail in RAILS}
        worst = {rail: worst_per_tile(solutions[rail], rail, options.supply, tiles, options.mode) for rail in RAILS}
    except CannotRun as error:
        fail(error)

    # Judge each instance
    table = []
    failures = 0
    print(f"{'instance':<10} {'rail':<4} {'drop %':>7} {'mV':>7}  {'worst node':<48} {'x um':>8} {'y um':>8}  nodes")
    for rail in RAILS:
        for owner in tiles + ["top"]:
            drop, name, x, y, nodes = worst[rail][owner]
            percent = 100 * drop / options.supply
            verdict = "-" if owner == "top" else ("pass" if percent <= options.limit_pct else "FAIL")
            failures += verdict == "FAIL"
            print(f"{owner:<10} {rail:<4} {percent:7.3f} {1000 * drop:7.2f}  {name[:48]:<48} {x:8.2f} {y:8.2f}  {nodes} {verdict}")
            table.append([owner, rail, f"{percent:.4f}", f"{1000 * drop:.3f}", name, f"{x:.3f}", f"{y:.3f}", nodes, verdict])
    with open(options.out / "per_instance.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "rail", "drop_pct", "drop_mv", "worst_node", "x_um", "y_um", "nodes", "verdict"])
        writer.writerows(table)
    note(f"table in {options.out / 'per_instance.csv'}")

    # Compare with another solution of the same grid
    if options.compare:
        try:
            for rail in RAILS:
                other = {name: volts for name, _, _, volts in read_voltages(options.compare / f"{rail}.voltage.csv")}
                differences = [abs(volts - other[name]) for name, _, _, volts in solutions[rail] if name in other]
                if not differences:
                    raise CannotRun(f"no node of {options.compare} matches the {rail} solution")
                mean = sum(differences) / len(differences)
                note(f"{rail} against {options.compare}: {len(differences)} common nodes, "
                     f"largest difference {1000 * max(differences):.3f} mV, mean {1000 * mean:.4f} mV")
        except (CannotRun, KeyError) as error:
            fail(f"cannot compare: {error}")

    # Draw the maps
    try:
        import ir_map
        folder = options.maps or options.out
        folder.mkdir(parents=True, exist_ok=True)
        for rail in RAILS:
            picture = folder / f"ir_{rail.lower()}.png"
            ir_map.draw(picture, solutions[rail], rail, options.supply, options.limit_pct, outlines,
                        {tile: 100 * worst[rail][tile][0] / options.supply for tile in tiles}, run)
            note(f"{rail} map in {picture}")
    except Exception as error:
        fail(f"cannot draw the maps: {error}")

    if failures:
        fail(f"{failures} instance rails over {options.limit_pct}% of {options.supply} V")
    print(f"IR INSTANCES PASS: {len(tiles)} instances, both rails within {options.limit_pct}% "
          f"at {options.scale}x the virus power", flush=True)


if __name__ == "__main__":
    main()
