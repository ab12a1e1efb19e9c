#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODELS = netlist.FLOW_HOME / "platforms/asap7/verilog"
CHAIN_MAX = 250
PASS_THROUGH = ("BUF", "HB", "INV")
LEVELS = {
    "sumcheck_tile": ["signoff/sumcheck_tile/layout/final.v", "sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.v"],
    "sumcheck_array": ["signoff/sumcheck_array/layout/final.v", "sumcheck_array/results/asap7/sumcheck_array/eco/6_final.v"],
}


class CannotRun(Exception):
    pass


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def scan_sinks(graph, net, ports):
    """The scan inputs and output ports that a net reaches through buffers and inverters, with the inversions."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, None, inversions))
        for master, name, pin in graph.sinks.get(net, []):
            cell = netlist.base_cell(master)
            if master in graph.blocks and pin.startswith("scan_in"):
                found.append(("block", name, pin, inversions))
            elif master == "assign":
                stack.extend((bit, inversions) for bit in graph.outputs[name])
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, master, inversions))
            elif cell.startswith(PASS_THROUGH):
                stack.extend((bit, inversions + cell.startswith("INV")) for bit in graph.outputs[name])
    return found


def trace(graph, module, inner):
    """{chain: (flops, inversions, scan flop names)} from each scan_in bit to its scan_out bit."""
    ports = set(module.bits("scan_out"))
    chains = {}
    for start in module.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
        flops, inversions, members = 0, 0, []
        net = start
        while True:
            sinks = scan_sinks(graph, net, ports)
            if not sinks:
                raise CannotRun(f"{module.name}: chain {index} ends at {net}, which reaches no scan input or scan_out; "
                                "the chains are not stitched yet" if net == start else
                                f"{module.name}: chain {index} breaks after {flops} flops at {net}")
            if len(sinks) > 1:
                raise CannotRun(f"{module.name}: chain {index} branches at {net} into {[sink[1] for sink in sinks[:3]]}")
            kind, name, detail, inverted = sinks[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise CannotRun(f"{module.name}: chain {index} leaves at {name}")
                break
            if kind == "flop":
                flops += 1
                inversions += 1
                members.append(name)
                net = graph.outputs[name][0]
            else:
                inner_flops, inner_inversions, _ = inner[detail]
                flops += inner_flops
                inversions += inner_inversions
                members.append(f"{name}/{detail}")
                net = graph.connection[(name, detail.replace("scan_in", "scan_out"))]
            if flops > 10 * CHAIN_MAX:
                raise CannotRun(f"{module.name}: chain {index} loops")
        chains[index] = (flops, inversions % 2, members)
    return chains


def model_library(masters, path):
    """Copies of the kit's cell models for the flavours in use, and the SRAM model."""
    primitives = {}
    modules = {}
    for source in sorted((MODELS / "stdcell").glob("asap7sc7p5t_*.v")) + [MODELS / "stdcell/empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns / 10ps"] + list(primitives.values())
    for master in sorted(masters):
        if master == "fakeram_256x128":
            # Icarus cannot parse the SRAM model's edge path, so its specify block is left out
            text = (MODELS / "fakeram_256x128.v").read_text()
            lines.append(re.sub(r"^\s*specify.*?endspecify", "", text, flags=re.MULTILINE | re.DOTALL))
            continue
        base = netlist.base_cell(master)
        if base not in modules or netlist.flavour(master) is None:
            raise CannotRun(f"no kit model for {master}")
        lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", master, 1))
    path.write_text("\n".join(lines) + "\n")


def bench(module, cycles, pattern_file, path):
    """A bench that shifts the pattern in and prints scan_out each cycle."""
    width = len(module.bits("scan_in"))
    connections = []
    for port, direction in module.ports.items():
        if port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            value = "clk" if port in ("clk", "hclk") else "1'b1" if port in ("scan_en", "scan_mode", "rst_n", "hresetn") else "'0"
            connections.append(f".{port}({value})")
    path.write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  reg clk = 0;
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {module.name} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def simulate(level, files, module, chains, work, seconds):
    """Shift a random pattern and measure each chain's delay; {chain: (delay, inverted)}."""
    width = len(module.bits("scan_in"))
    cycles = max(flops for flops, _, _ in chains.values()) + 64
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench(module, cycles, pattern_file, work / "scan_shift_tb.v")

    # Compile and run
    log(f"{level}: compiling, {cycles} shift cycles")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CannotRun(f"{tool} is not installed")
    compile_log = work / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_shift_tb",
                             str(work / "scan_shift_tb.v"), *map(str, files)],
                            capture_output=True, text=True, timeout=seconds)
    compile_log.write_text(result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or unexpected:
        raise CannotRun(f"{level}: compilation failed, see {compile_log}: {unexpected[:2]}")
    log(f"{level}: simulating")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "scan.vvp")], capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{level}: the simulation timed out after {seconds} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        raise CannotRun(f"{level}: the simulation stopped, see {work / 'sim.log'}")
    samples = {}
    for line in result.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits[::-1]
    if len(samples) != cycles:
        raise CannotRun(f"{level}: {len(samples)} of {cycles} samples in {work / 'sim.log'}")

    # Find the delay at which each chain's output repeats its input
    measured = {}
    flip = str.maketrans("01", "10")
    for chain in range(width):
        seen = "".join(samples[cycle][chain] for cycle in range(cycles))
        sent = "".join(str(pattern[cycle][chain]) for cycle in range(cycles))
        measured[chain] = None
        for delay in range(0, cycles - 32):
            tail = seen[delay:]
            if "x" in tail or "z" in tail:
                continue
            if tail == sent[:cycles - delay]:
                measured[chain] = (delay, 0)
            elif tail == sent[:cycles - delay].translate(flip):
                measured[chain] = (delay, 1)
            if measured[chain]:
                break
    return measured


def run_level(level, path, inner, work, seconds, extra_files, blocks):
    """Trace and shift every chain of one level; return the traced chains and the failures."""
    log(f"{level}: netlist {path}")
    modules = netlist.read(path)
    if level not in modules:
        raise CannotRun(f"{path} has no module {level}")
    module = modules[level]
    graph = netlist.Graph(module, netlist.output_pins(), blocks)

    # Trace the chains in the netlist
    chains = trace(graph, module, inner)
    members = {name for _, _, names in chains.values() for name in names}
    scan_flops = {name for master, name, _ in module.instances if netlist.base_cell(master).startswith("SDF")}
    off_chain = sorted(scan_flops - members)
    log(f"{level}: {len(chains)} chains, {len(scan_flops) - len(off_chain)} of {len(scan_flops)} scan flops of its own on them")

    # Simulate the shift
    work.mkdir(parents=True, exist_ok=True)
    masters = {master for name in [level, *blocks] for master, _, _ in (modules.get(name) or blocks[name]).instances
               if master not in blocks and master != "assign"}
    model_library(masters, work / "cells.v")
    measured = simulate(level, [work / "cells.v", *extra_files, path], module, chains, work, seconds)

    # Compare
    failures = []
    for chain, (flops, inversions, _) in sorted(chains.items()):
        result = measured[chain]
        words = "never seen at scan_out" if result is None else \
            f"seen after {result[0]} cycles{' inverted' if result[1] else ''}"
        good = result is not None and result[0] == flops and result[1] == inversions and 0 < flops <= CHAIN_MAX
        log(f"{level}: chain {chain:3d}: {flops:3d} flops, pattern {words} {'pass' if good else 'FAIL'}")
        if not good:
            failures.append(f"{level} chain {chain}")
    if off_chain:
        failures.append(f"{level}: {len(off_chain)} scan flops on no chain, such as {off_chain[:3]}")
    return chains, failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of both levels.")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--levels", default="sumcheck_tile,sumcheck_array")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/scan")
    parser.add_argument("--seconds", type=int, default=1200)
    options = parser.parse_args()

    chosen = {"sumcheck_tile": options.tile_netlist, "sumcheck_array": options.top_netlist}
    paths = {}
    for level, candidates in LEVELS.items():
        override = chosen[level]
        paths[level] = next((Path(path) for path in ([override] if override else [ROOT / "build" / candidate for candidate in candidates])
                             if Path(path).is_file()), None)

    failures = []
    try:
        # Tile
        if paths["sumcheck_tile"] is None:
            raise CannotRun("no scan-stitched tile netlist: missing " + " and ".join(LEVELS["sumcheck_tile"]) + " under build/")
        tile_chains, found = run_level("sumcheck_tile", paths["sumcheck_tile"], {}, options.work / "sumcheck_tile",
                                       options.seconds, [], {})
        failures += found

        # Top, through the tiles' chains
        if "sumcheck_array" in options.levels.split(","):
            if paths["sumcheck_array"] is None:
                raise CannotRun("no scan-stitched top netlist: missing " + " and ".join(LEVELS["sumcheck_array"]) + " under build/")
            tile = netlist.read(paths["sumcheck_tile"])["sumcheck_tile"]
            inner = {f"scan_in[{index}]": chain for index, chain in tile_chains.items()}
            _, found = run_level("sumcheck_array", paths["sumcheck_array"], inner, options.work / "sumcheck_array",
                                 options.seconds, [paths["sumcheck_tile"]], {"sumcheck_tile": tile})
            failures += found
    except (CannotRun, netlist.NetlistError, subprocess.TimeoutExpired) as error:
        log(str(error))
        print("SCAN SHIFT FAIL")
        sys.exit(1)

    if failures:
        log(f"{len(failures)} failures: {failures[:5]}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
