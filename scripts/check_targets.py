#!/usr/bin/env python3
"""Targets outside sign-off"""

import argparse
import os
import subprocess
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SLVT_MAX_PCT = 28.0
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE = 4.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 10.0
DIGEST_MAX_CYCLES = 11
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

DUMP = r"""
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set out [open $::env(TARGETS_DUMP) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts $out "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list inst [$master getName] [$master getType] [$master isBlock] [$master getWidth] [$master getHeight] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]] \t]
}
close $out
write_verilog $::env(TARGETS_NETLIST)
puts "dump done"
"""


class CannotRun(Exception):
    pass


def pick(override, candidates):
    for path in [override] if override else candidates:
        if path and Path(path).is_file():
            return Path(path)
    raise CannotRun(f"missing {' and '.join(str(path) for path in ([override] if override else candidates))}")


def dump(name, odb, work):
    """Read a database in OpenROAD: outline, instances, and a netlist."""
    work.mkdir(parents=True, exist_ok=True)
    script = work / "dump.tcl"
    script.write_text(DUMP)
    environment = dict(os.environ, TARGETS_ODB=str(odb), TARGETS_DUMP=str(work / f"{name}.tsv"),
                       TARGETS_NETLIST=str(work / f"{name}.v"))
    print(f"check_targets: reading {odb}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                env=environment, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out reading {odb}")
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "dump done" not in result.stdout:
        raise CannotRun(f"openroad could not read {odb}, see {work / (name + '.log')}")
    layout = {"instances": []}
    for line in (work / f"{name}.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "dbu":
            layout["dbu"] = float(fields[1])
        elif fields[0] in ("die", "core"):
            layout[fields[0]] = [int(value) for value in fields[1:5]]
        elif fields[0] == "inst" and len(fields) == 11:
            master, kind, block = fields[1], fields[2], fields[3] == "1"
            layout["instances"].append({"master": master, "type": kind, "block": block,
                                        "area": int(fields[4]) * int(fields[5]),
                                        "box": [int(value) for value in fields[6:10]], "name": fields[10]})
        else:
            raise CannotRun(f"cannot read '{line[:80]}' in {work / (name + '.tsv')}")
    if "die" not in layout or not layout["instances"]:
        raise CannotRun(f"{odb} gave no outline or no instances")
    return layout


def logic_cells(layout):
    return [instance for instance in layout["instances"] if not instance["block"]
            and not instance["master"].startswith(PHYSICAL_ONLY)
            and instance["type"] not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")]


def registers_between(graph, start, finish, through=None):
    """Fewest registers from one net to another, entering each block at its own latency."""
    best = {start: 0}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for master, name, pin in graph.sinks.get(net, []):
            if master in graph.blocks:
                targets = [(graph.connection[(name, port)], registers) for port, registers in through(master, pin)]
            else:
                cell = netlist.base_cell(master)
                if cell.startswith(("ICG", "DHL", "DLL")) or (cell.startswith(("SDF", "DFF", "ASYNC")) and pin != "D"):
                    continue
                weight = 1 if cell.startswith(("SDF", "DFF", "ASYNC")) else 0
                targets = [(bit, weight) for bit in graph.outputs[name]]
            for bit, weight in targets:
                if bit not in best or best[bit] > best[net] + weight:
                    best[bit] = best[net] + weight
                    if weight:
                        queue.append(bit)
                    else:
                        queue.appendleft(bit)
    return best.get(finish)


def slvt_share(layout):
    cells = logic_cells(layout)
    return sum(netlist.flavour(cell["master"]) == "SL" for cell in cells), len(cells)


def main():
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure.")
    parser.add_argument("--tile-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/targets")
    options = parser.parse_args()

    build = ROOT / "build"
    failures = []

    def judge(condition, text):
        print(f"check_targets: {'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            failures.append(text)

    # Tile
    tile = None
    try:
        tile_odb = pick(options.tile_odb, [build / "signoff/sumcheck_tile/layout/final.odb",
                                           build / "sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.odb"])
        tile = dump("sumcheck_tile", tile_odb, options.work)

        # Check the SLVT share
        slvt, cells = slvt_share(tile)
        judge(cells and 100 * slvt / cells <= SLVT_MAX_PCT,
              f"tile SLVT share {100 * slvt / max(cells, 1):.1f}% ({slvt} of {cells} cells, at most {SLVT_MAX_PCT:g}%)")

        # Check the outline
        dbu = tile["dbu"]
        x0, y0, x1, y1 = tile["die"]
        aspect = (y1 - y0) / (x1 - x0)
        judge(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
              f"tile {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, height {aspect:.3f} times the width "
              f"({ASPECT:g} within {ASPECT_TOLERANCE:g})")

        # Check the utilization
        x0, y0, x1, y1 = tile["core"]
        area = sum(cell["area"] for cell in logic_cells(tile))
        utilization = 100 * area / ((x1 - x0) * (y1 - y0))
        judge(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
              f"tile utilization {utilization:.1f}% of the core, without taps and fill "
              f"({UTILIZATION_PCT:g}% within {UTILIZATION_TOLERANCE:g} points)")
    except (CannotRun, netlist.NetlistError) as error:
        judge(False, f"tile: {error}")

    # Top
    try:
        top_odb = pick(options.top_odb, [build / "signoff/sumcheck_array/layout/final.odb",
                                         build / "sumcheck_array/results/asap7/sumcheck_array/eco/6_final.odb"])
        if tile is None:
            raise CannotRun("the top's checks need the tile's database too")
        top = dump("sumcheck_array", top_odb, options.work)

        # Check the SLVT share of the top and of the whole array
        slvt, cells = slvt_share(top)
        judge(cells and 100 * slvt / cells <= SLVT_MAX_PCT,
              f"top SLVT share {100 * slvt / max(cells, 1):.1f}% ({slvt} of {cells} cells, at most {SLVT_MAX_PCT:g}%)")
        tile_slvt, tile_cells = slvt_share(tile)
        slvt += 8 * tile_slvt
        cells += 8 * tile_cells
        judge(100 * slvt / cells <= SLVT_MAX_PCT,
              f"array SLVT share {100 * slvt / cells:.1f}% ({slvt} of {cells} cells, at most {SLVT_MAX_PCT:g}%)")

        # Check the channels between neighbouring tiles
        placed = sorted((instance for instance in top["instances"] if instance["master"] == "sumcheck_tile"),
                        key=lambda instance: instance["box"][0])
        judge(len(placed) == 8, f"{len(placed)} tile instances at the top (8)")
        rows = {instance["box"][1] for instance in placed}
        judge(len(rows) == 1, f"tiles in one row ({len(rows)} distinct lower edges)")
        for left, right in zip(placed, placed[1:]):
            gap = (right["box"][0] - left["box"][2]) / top["dbu"]
            judge(0 <= gap <= CHANNEL_MAX_UM,
                  f"channel {left['name']} to {right['name']} {gap:.2f} um (at most {CHANNEL_MAX_UM:g})")

        # Count registers on the digest path, from the top's input through every tile to its output
        outputs = netlist.output_pins()
        tile_module = netlist.read(options.work / "sumcheck_tile.v")["sumcheck_tile"]
        top_module = netlist.read(options.work / "sumcheck_array.v")["sumcheck_array"]
        tile_graph = netlist.Graph(tile_module, outputs, {})
        top_graph = netlist.Graph(top_module, outputs, {"sumcheck_tile": tile_module})
        inside = {}

        def through(master, pin):
            if pin not in inside:
                out = pin.replace("digest_in", "digest_out")
                latency = registers_between(tile_graph, pin, out) if pin.startswith("digest_in") else None
                inside[pin] = [] if latency is None else [(out, latency)]
            return inside[pin]

        worst = 0
        unreached = []
        for bit in ["digest_in_valid"] + [f"digest_in_data[{index}]" for index in range(256)]:
            latency = registers_between(top_graph, bit, bit.replace("digest_in", "digest_out"), through)
            if latency is None:
                unreached.append(bit)
            else:
                worst = max(worst, latency)
        judge(not unreached, f"every digest bit reaches its output ({len(unreached)} do not: {unreached[:3]})")
        tile_valid = through("sumcheck_tile", "digest_in_valid")
        judge(tile_valid and tile_valid[0][1] == 1,
              f"{tile_valid[0][1] if tile_valid else 'no'} register on the tile's digest valid path (1)")
        judge(0 < worst <= DIGEST_MAX_CYCLES, f"digest latency {worst} registers (at most {DIGEST_MAX_CYCLES})")
    except (CannotRun, netlist.NetlistError) as error:
        judge(False, f"top: {error}")

    if failures:
        print(f"CHECK TARGETS FAIL: {len(failures)} failed")
        sys.exit(1)
    print("CHECK TARGETS PASS")


if __name__ == "__main__":
    main()
