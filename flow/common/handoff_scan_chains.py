#!/usr/bin/env python3
"""Scan chain lists checked against the netlist view"""

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402
import scan_shift_sim  # noqa: E402


def log(message):
    print(f"handoff scan chains: {message}", flush=True)


def fail(message):
    log(message)
    print("HANDOFF SCAN CHAINS FAIL")
    sys.exit(1)


def read_list(path):
    """{chain: [instance, ...]} in shift order from a chain list."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3]))
    if not chains:
        fail(f"{path} lists no chain")
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [name for _, name in entries]
    return ordered


def trace(level, path, inner, blocks):
    modules = netlist.read(path)
    if level not in modules:
        fail(f"{path} has no module {level}")
    module = modules[level]
    graph = netlist.Graph(module, netlist.output_pins(), blocks)
    return modules, scan_shift_sim.trace(graph, module, inner)


def compare(level, listed, traced):
    """Fail unless every chain of own flops in the netlist is listed, flop by flop."""
    own = {chain: [name for name in members if "/" not in name] for chain, (_, _, members) in traced.items()}
    own = {chain: names for chain, names in own.items() if names}
    if sorted(own) != sorted(listed):
        fail(f"{level}: the netlist has own flops on chains {sorted(own)[:8]}..., the list names chains {sorted(listed)[:8]}...")
    for chain, names in sorted(listed.items()):
        if own[chain] != names:
            at = next((index for index, (a, b) in enumerate(zip(own[chain], names)) if a != b), min(len(names), len(own[chain])))
            fail(f"{level}: chain {chain} differs at position {at}: netlist {own[chain][at:at + 1]}, list {names[at:at + 1]}")
    flops = sum(len(names) for names in listed.values())
    log(f"{level}: {len(listed)} chains and {flops} flops of the list match the netlist, of {len(traced)} chains at its ports")


def main():
    parser = argparse.ArgumentParser(description="Check the chain lists of both levels against their netlists and copy them.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-list", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-list", required=True)
    parser.add_argument("--tile-out", required=True)
    parser.add_argument("--top-out", required=True)
    options = parser.parse_args()

    for path in (options.tile_netlist, options.tile_list, options.top_netlist, options.top_list):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"missing or empty input {path}")

    try:
        # Tile
        log(f"sumcheck_tile: tracing {options.tile_netlist}")
        tile_modules, tile_chains = trace("sumcheck_tile", options.tile_netlist, {}, {})
        compare("sumcheck_tile", read_list(options.tile_list), tile_chains)

        # Top, through the tiles' chains
        log(f"sumcheck_array: tracing {options.top_netlist}")
        inner = {f"scan_in[{index}]": chain for index, chain in tile_chains.items()}
        _, top_chains = trace("sumcheck_array", options.top_netlist, inner, {"sumcheck_tile": tile_modules["sumcheck_tile"]})
        compare("sumcheck_array", read_list(options.top_list), top_chains)
    except (scan_shift_sim.CannotRun, netlist.NetlistError) as error:
        fail(str(error))

    shutil.copyfile(options.tile_list, options.tile_out)
    shutil.copyfile(options.top_list, options.top_out)
    print("HANDOFF SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
