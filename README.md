# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
The tile is routed and its `signoff` run ends OPEN, with the static IR drop over the tile's share as the only open check; the top is not yet routed (see Status).

![Routed tile](runs/tile.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV | setup +29.3 ps at SS, hold +6.4 ps at FF, routed | runs/tile_route_signoff.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.18 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,861 cells after synthesis, one lane | runs/cell_table.rst |
| Top's own logic | about 15,000 cells | 34,811 cells after synthesis | runs/cell_table.rst |
| SLVT share | at most 28% of cells | 0.2% in the tile | runs/tile_route_signoff.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die, 1.58 : 1, 60.1% after routing | runs/tile_route_signoff.rst |
| Tile power | | 15.7 mW on the virus fold window | runs/tile_route_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.64% (open) | runs/tile_route_signoff.rst |
| Top IR share | 2.0% at virus power | 1.20% estimated, grid alone | runs/array_grid_early.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |
| Static IR per tile instance | 3% at 1.25 times virus power | not measured, the top is not routed | |
| Timing of the top, every mode and corner | met | not run, the top is not routed | |

The figures come from commit a95db2f and the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- Testbench of eleven runs, passing at both levels, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels.
- The tile through scan stitching, clock tree, routing, a slew ECO and its hand-off views. Its `signoff` run passes every check but the static IR drop.
- The top's floorplan, grid and bump scripts, and the early grid check.

Open:
- The tile's static IR drop, 0.64% against its 0.4% share (signoff/pending). A denser M5 and M6 grid is committed and was not yet run through to sign-off.
- The top's clock tree, routing, GDS and `signoff` run, and so the per-instance IR figures and flat timing across the levels.
- The scan shift simulation, flat timing and target scripts have only run on partial data.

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
