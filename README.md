# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**. Both levels are synthesized and the tile is placed at full size; routing, GDS and the sign-off runs are open (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 893 ps at SS 0.63 V 100 C, 5% OCV | tile placed WNS +69.7 ps (two lanes) | runs/tile_place_flat.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.176 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,861 cells after synthesis, one lane | runs/cell_table.rst |
| Top's own logic | about 15,000 cells | 34,811 cells after synthesis | runs/cell_table.rst |
| SLVT share | at most 28% of cells | 0% in the placed tile | runs/tile_place_flat.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 1.599 : 1 at 58.0% (two lanes) | runs/tile_place_flat.rst |
| Top IR share | 2.0% at virus power | 1.20% estimated, grid alone | runs/array_grid_early.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |
| Static IR drop per tile instance | 3% at 1.25 times virus power | not measured yet | |
| Timing in every mode and corner, routed | met | not run yet | |

The figures come from commit d1f128d and the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- Testbench of eleven runs, passing at both levels under `signoff run --only lock,design,bench`, with coverage and mutants passing their bars.
- Constraints for the func and shift modes of both levels.
- The tile's flow through detailed placement, and its early sign-off check.
- The top's floorplan, grid and bump scripts, and the early grid check.

Open:
- Scan chain stitching, clock trees, routing, GDS and hand-off views of both levels.
- A complete `signoff run` of each level, and the per-instance IR figures.
- The project's own scripts for flat timing, the four-state simulation, the scan shift simulation and the targets that `signoff` does not measure.
- Surviving mutants, which are being answered with better tests.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks of both levels, the tile's flow through placement with its checks, and the early sign-off check |
| `make tile-place` | The tile through detailed placement under `build/sumcheck_tile` |
| `make array-floorplan` | The top's floorplan and grid under `build/sumcheck_array` |
| `make array-grid-check` | The top's grid alone with estimated loads |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, with the SRAM, clock-gate and synchronizer wrappers in `rtl/lib` |
| `tb/`, `model/`, `tests/` | Testbench, Python reference model, golden cases and check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and hooks for OpenROAD-flow-scripts |
| `signoff/` | Sign-off configuration and limits of each level |
| `doc/` | Plan, interface, verification and design review |
| `runs/` | Run table and run records |
