# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
The tile (`sumcheck_tile`) is signed off: `signoff run signoff/sumcheck_tile.toml` ends SIGNOFF PASS.
The top (`sumcheck_array`) is placed but not routed, so its sign-off and the per-instance IR figures are open (see Status).

![Routed tile](runs/tile.png)

The picture is the routed tile of the first grid (commit a95db2f); the signed-off tile differs only in its M5 and M6 straps.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | runs/tile_grid_signoff.rst |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.7 mW on the virus fold window | runs/tile_grid_signoff.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.18 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die, 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| SLVT share | at most 28% of cells | 0.2% in the tile, 4.4% in the top after its clock tree | runs/array_place_cts.rst |
| Top's own logic | about 15,000 cells | 30,406 cells after synthesis, with buffers | runs/array_place_cts.rst |
| Core clock, top | 893 ps | placed WNS -152.3 ps, all on the scan ports before the clock tree; -8.1 ps between registers | runs/array_place_cts.rst |
| Top IR share | 2.0% at virus power | 1.20% estimated, grid alone | runs/array_grid_early.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |
| Static IR per tile instance | 3% at 1.25 times virus power | not measured, the top is not routed | |
| Timing of the top, every mode and corner | met | not run, the top is not routed | |

The figures come from commit 305f3af and the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- Testbench of eleven runs, passing at both levels, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels.
- The tile, from RTL to GDS and its hand-off views, signed off by `signoff`.
- The top's floorplan, grid and bump scripts, the early grid check, its placement and a first clock tree.

Open (each stands in `signoff/pending` with its figure or cause):
- The top's routing: the first clock tree clocked the digest port registers in the flanks about 80 ps late, and the hold buffers that followed overflowed global route in the north-west corner. The flank registers need a balanced branch of their own.
- The top's `signoff` run, and with it the per-instance IR figures, flat timing across the levels and the top's scan chains.
- The per-instance IR sum assumes that the tile's current is spread evenly over its pins, which can understate the drop over the lane (doc/design_review.rst, R4).
- RTL freeze is not declared, because the top's timing still calls for RTL changes.
- The array's functional constraints hold scan_mode low and give scan_en four core periods in the flow only; sign-off holds both ports by case analysis and never reads those lines, and no proof or testbench assertion covers the scan_en multicycle.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks (bench, coverage, mutants) of both levels, the tile's flow through placement with the flow and floorplan checks, and the early `signoff` check of both levels |
| `make signoff` | Every level from the committed files to GDS, the tile's ECO included, then `signoff` on each level and the project's own scripts |
| `make tile-views` | The tile through routing, its slew ECO and its hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/sumcheck_tile/views` |
| `make array-place` | The top through placement on the tile's views, under `build/sumcheck_array` |
| `make array-grid-check` | The top's grid alone with estimated loads |
| `make own-checks` | The project's own scripts: four-state simulation, flat timing, per-instance IR, targets, scan shift |
| `make scripts-fail` | Each own script on a bad input, which it must fail |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
A stage of the flow reruns when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, with the SRAM, clock-gate and synchronizer wrappers in `rtl/lib` |
| `tb/`, `model/`, `tests/` | Testbench, Python reference model, golden cases and check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and hooks for OpenROAD-flow-scripts |
| `scripts/` | The project's own sign-off scripts and the bump map |
| `signoff/` | Sign-off configuration and limits of each level, and the open items in `signoff/pending` |
| `doc/` | Plan, interface, integration notes, verification, floorplan and design review |
| `runs/` | Run table, run records and layout pictures |
