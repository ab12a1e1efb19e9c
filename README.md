# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
The tile (`sumcheck_tile`) is signed off: `signoff run signoff/sumcheck_tile.toml` ends SIGNOFF PASS.
The top (`sumcheck_array`) is routed, taken through three scripted ECO stages and streamed, and its `signoff` run is complete (SIGNOFF OPEN), with two checks open: setup and hold slack on a few endpoints, and slew on 34 pins (see Status).

![Routed array](runs/array.png)

The picture is the top after its ECO stages, drawn from its GDS with the front-end layers and M6 and above left out (commit 80e1a28 for the flow, runs/array_eco.rst): the eight tiles along the north edge, the SRAM pairs under them, and the stream and register logic along the south edge.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks, with the tile bench | runs/tile_grid_signoff.rst; run again at commit d7b43ac |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.7 mW on the virus fold window | runs/tile_grid_signoff.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die, 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| Top's own logic | about 15,000 cells, at most 45,000 | 31,736 logic cells after synthesis (6,289 registers), buffers and ties aside; 224,016 cells over all levels | runs/array_signoff.txt |
| Top's layout | routed, GDS | routed with no router violation, GDS with the tiles merged | runs/array_route.rst |
| Core clock, top | 893 ps at SS, 5% OCV; hold at FF | setup -74.4 ps at SS and hold -23.7 ps at FF after routing (setup -23.6 ps at global route in the flow) | runs/array_route.rst |
| Flat timing, both levels | met | func setup -107.8 ps at SS and hold -23.7 ps at FF; shift hold -77.8 ps at SS | runs/array_route.rst |
| Top IR share | 2.0% at virus power | 2.335% VDD in the north-west corner, VSS within | runs/array_route.rst |
| Static IR per tile instance | 3% at 1.25 times virus power | 1.878% worst (VSS, u_tile_6) | runs/array_route.rst |
| Array power | | 236.3 mW on the virus fold window | runs/array_route.rst |
| SLVT share | at most 28% of cells | 0.2% in the tile, 1.3% in the top, 0.4% over the array | runs/array_route.rst |
| Top's channels | at most 10 um | 8.03 to 8.17 um | runs/array_route.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |

The figures come from commit 5ac0393 (the routed top's recorded sign-off run, runs/array_signoff.txt) and the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- The array's testbench of eleven runs and the tile's own bench of two, passing, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels.
- The tile, from RTL to GDS and its hand-off views, signed off by `signoff`.
- The top's floorplan, grid and bumps, its clock tree with balanced branches to the tiles, the SRAMs and the flank registers, scan chains (24 on clk, 3 on hclk), and its crossing entries.
- The top's placement, routing and GDS, and a complete `signoff` run on it, in which placement, macros, grid, routing, DRC, LVS, parasitics, equivalence, RTL, gate-level simulation, power, crossings and levels pass.
- The project's own scripts on both levels: targets, scan shift through all 155 chains, four-state simulation and per-instance IR pass.
- RTL freeze, declared below.
- CI (`make ci`) passed in a clean clone at commit e7b1226, in about 14 minutes.

Open (the sign-off misses and the failing own script stand in `signoff/pending` with their figures):
- The top's timing: setup -74.4 ps at SS on the operand bus from array_control into the tiles, hold -23.7 ps at FF at the SRAM write data, and in shift mode the hold of rst_n into the core reset synchronizer. Flat timing of both levels misses by -107.8 ps of setup. The scripted ECO (`make array-eco`) repairs both on the extracted parasitics; its reroute, limited to the touched nets with the other cells locked, has not yet been run to its end.
- The top's clocks: the port registers spread 51.2 ps around the mean at SS, against 44.65 ps, and one leaf of the register tree reaches 128 ps of clock slew at TT, against 60 ps.
- The top's electrical check: 121 pins over the slew limit at SS and one over its capacitance limit, which the ECO's repair covers.
- The top's IR drop: 2.335% on VDD against the 2.0% share, at a hold buffer in the north-west corner beyond the outer bumps.
- The per-instance IR sum assumes that the tile's current is spread evenly over its pins, which can understate the drop over the lane (doc/design_review.rst, R4), and the top's solver gives each tile a single node, which the script takes for all its pins.
- The fakeram has a typical view only; its slow and fast timing rest on a 10% derate.
- Repeated code: the eight tile and bank controller instances written out in sumcheck_array.sv, the tile's ECO script beside the shared reroute steps that the array's ECO uses, and the tile bench's own copy of the bench package's constants.
- In the array's flow only, scan_mode is held low and scan_en gets 200 ps of hold outside the die; sign-off holds both ports constant in each mode and never reads those lines.

RTL freeze: the RTL of commit 0e606c2 is frozen (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks (bench, coverage, mutants) of both levels, the tile's flow through placement with the flow and floorplan checks, and the early `signoff` check of both levels |
| `make signoff` | Every level from the committed files to GDS, the tile's ECO included, then `signoff` on each level and the project's own scripts |
| `make views` | The tile's hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/sumcheck_tile/views` |
| `make array-final` | The top through routing and GDS on the tile's views, under `build/sumcheck_array`; `array-place`, `array-cts` and `array-grt` stop earlier |
| `make array-eco` | The scripted ECO on the routed top, as a flow variant; it is not yet part of `make signoff`, because its reroute did not finish |
| `make array-bumps` | The bump feed points for the top's sign-off, written to `signoff/sumcheck_array.bumps.toml` |
| `make array-grid-check` | The top's grid alone with estimated loads |
| `make own-checks` | The project's own scripts: four-state simulation, flat timing, per-instance IR, targets, scan shift |
| `make scripts-fail` | Each own script on a bad input, which it must fail |

The tile's flow runs with four threads and the top's with eight, since results repeat exactly only at a fixed count.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
A stage of the flow reruns when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, with the SRAM, clock-gate and synchronizer wrappers in `rtl/lib` |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, golden cases and check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and hooks for OpenROAD-flow-scripts |
| `scripts/` | The project's own sign-off scripts and the bump map |
| `signoff/` | Sign-off configuration and limits of each level, the bump feed points, and the open items in `signoff/pending` |
| `doc/` | Plan, interface, integration notes, verification, floorplan and design review |
| `runs/` | Run table, run records, layout pictures and sign-off excerpts |
