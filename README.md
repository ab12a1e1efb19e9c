# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
Both levels pass `signoff`: `signoff run signoff/sumcheck_tile.toml` and `signoff run signoff/sumcheck_array.toml` each end SIGNOFF PASS.
One of the project's own scripts still fails: flat timing of both levels together misses setup by -26.6 ps and hold by -5.2 ps at SS on paths across the tile boundary, which the top's sign-off times through the tile's views (see Status).
No single `make signoff` run from a clean checkout has yet produced these results end to end; they come from the stage runs and sign-off runs named below.

![Routed array](runs/array.png)

The picture is the top after its ECO stages, drawn from its GDS with the front-end layers and M6 and above left out (commit 6dc1477, runs/array_close.rst): the eight tiles along the north edge, the SRAM pairs under them, and the stream and register logic along the south edge.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks, with the tile bench | runs/tile_grid_signoff.rst; run again at commits d7b43ac and 9c6be27 |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.7 mW on the virus fold window | runs/tile_grid_signoff.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die, 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| Top's own logic | about 15,000 cells, at most 45,000 | 31,736 logic cells after synthesis (6,289 registers), buffers and ties aside | size check of the top's sign-off run (runs/array_signoff.txt) |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | runs/array_close.rst, runs/array_signoff.txt |
| Top's layout | routed, GDS | routed, then taken through five scripted ECO stages, the last two of which leave no router violation and no net without wires; GDS with the tiles merged; DRC and LVS pass | runs/array_eco.rst, runs/array_close.rst |
| Top placed timing | WNS no worse than -45 ps at SS | -1.4 ps with the operand bus multicycle path, at the frozen RTL (-96.3 ps under a single-cycle check) | runs/array_close.rst |
| Core clock, top | 893 ps at SS, 5% OCV; hold at FF | setup +5.4 ps at SS; hold +1.6 ps at FF and +1.3 ps at SS in func mode, +1.4 ps at FF in shift mode | runs/array_close.rst |
| Top clocks | port register skew at most 44.65 ps; clock pin slew at most 60 ps at TT | 42.5 ps at SS; 48.8 ps | runs/array_close.rst |
| Top slew | 0.32 ns | none over, worst 0.319 ns at SS | runs/array_close.rst |
| Flat timing, both levels | met | func setup -26.6 ps at SS; hold -5.2 ps at SS and -1.5 ps at FF, in both modes, on paths across the tile boundary | runs/array_close.rst |
| Top IR share | 2.0% at virus power | 1.658% VDD, 1.749% VSS | runs/array_close.rst |
| Static IR per tile instance | 3% at 1.25 times virus power | 1.884% worst (VSS, u_tile_6) | runs/array_close.rst |
| Array power | | 235.5 mW on the virus fold window, about 205 mW of it in the eight tiles and sixteen SRAMs, counted at 15.66 mW and 5 mW each | runs/array_close.rst |
| SLVT share | at most 28% of cells | 0.2% in the tile, 2.2% in the top, 0.5% over the array | runs/array_close.rst |
| Top's channels | at most 10 um | 8.03 to 8.17 um | runs/array_close.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |

The top's figures come from the recorded sign-off run with the configuration of commit 6dc1477 on the database of the last ECO stage (runs/array_signoff.txt) and the own scripts on its outputs; the rest come from the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- The array's testbench of eleven runs and the tile's own bench of two, passing, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels, with the operand bus from array_control's bus_index into the tiles given two cycles in func mode; an assertion bound into every bank controller holds that over the bench's runs (`make operand-bus-check`).
- The tile, from RTL to GDS and its hand-off views, signed off by `signoff`.
- The top's floorplan, grid and bumps, its clock tree with balanced branches to the tiles, the SRAMs and the flank registers, scan chains (24 on clk, 3 on hclk), and its crossing entries.
- The top's placed timing at the frozen RTL: -1.4 ps of WNS at SS with the operand bus multicycle path.
- The top's placement, routing, five scripted ECO stages and GDS, signed off by `signoff` (SIGNOFF PASS, 29 checks) on the last stage's database.
- The project's own scripts: targets, scan shift through all 155 chains, four-state simulation, the operand bus check and per-instance IR pass.
- RTL freeze, declared below.
- CI (`make ci`) passed in a clean clone at commits b668ebc and 8edccfd, each in about 13 minutes with three cores a job; later commits change only the README.

Open (the failing own script stands in `signoff/pending` with its figures):
- Flat timing of both levels together misses: func setup -26.6 ps at SS from the bank controllers' mode and bank registers into the tiles' operand input buffers, and hold -5.2 ps at SS and -1.5 ps at FF from tile 7's result output into its bank controller's capture register, in both modes. The top's sign-off times these paths through the tile's views and passes them; the likely cause, not confirmed, is that the 5% derates reach the tile's inner clock and data paths only in flat timing. So the design is not signed off.
- A closing stage for flat timing, `make array-eco-flat` (margins at the tiles' clock pins and the capture registers, then repair on the routing ECO's database), reached +4.9 ps of setup and +10.0 ps of hold with its margins in its session, but its detailed route stopped with DRT-1231 (a pin without access point beside the new cells), also when the nets of the neighbouring cells were ripped up; it is outside `make signoff` (runs/array_close.rst).
- No `make signoff` from a clean checkout has been run end to end; each stage and sign-off run above was run on its own, from the committed scripts.
- The top's sign-off margins are thin: setup +5.4 ps, hold +1.3 ps, port register skew 42.5 ps against 44.65 ps, and the worst slew 0.319 ns against 0.32 ns.
- The operand bus assertion covers the bench's runs; no formal proof of the multicycle path was run.
- The per-instance IR sum assumes that the tile's current is spread evenly over its pins, which can understate the drop over the lane (doc/design_review.rst, R4), and the top's solver gives each tile a single node, which the script takes for all its pins.
- The fakeram has a typical view only; its slow and fast timing rest on a 10% derate.
- Repeated code: the eight tile and bank controller instances written out in sumcheck_array.sv, the tile's ECO script beside the shared reroute steps that the array's first ECO uses, the load, record, lock and unrouted-net steps repeated in the array's ECO stages and their make rules, the tool and file checks that the operand bus check shares in shape with the four-state check, and the tile bench's own copy of the bench package's constants.
- In the array's flow only, scan_mode is held low and scan_en gets 200 ps of hold outside the die; sign-off holds both ports constant in each mode and never reads those lines.

RTL freeze: the RTL of commit 0e606c2 is frozen (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks (bench, coverage, mutants) of both levels, the operand bus check and proof, the tile's flow through placement with the flow and floorplan checks, and the early `signoff` check of both levels |
| `make signoff` | Every level from the committed files to GDS, the top's closing ECO included, then `signoff` on each level and the project's own scripts |
| `make array-final` | The top through routing and GDS on the tile's views, under `build/sumcheck_array`; `array-place`, `array-cts` and `array-grt` stop earlier |
| `make array-eco-close` | The closing ECO on the routed top (slew, setup and hold repair on the extracted parasitics, then detailed route of the changed nets), whose database sign-off reads |
| `make array-place-timing` | The top's placed timing at SS |
| `make array-bumps` | The bump feed points for the top's sign-off, written to `signoff/sumcheck_array.bumps.toml` |
| `make array-grid-check` | The top's grid alone with estimated loads |
| `make tile-views` | The tile's Liberty views at three corners, with derated input arcs, and its abstract, which the top is built on |
| `make views` | The hand-off views of both levels under `build/views_handoff` (GDS, abstract, Liberty and SPEF at three corners, netlist, SDC by mode and corner with plain port delays, scan chain lists), listed in its README.txt; `make views-arcs` compares the top's Liberty arcs with its own timing |
| `make timing-reports` | Setup and hold reports of func and shift mode at SS, TT and FF for the tile, the top and both flat, summarised in `runs/timing_summary.rst` |
| `make own-checks` | The project's own scripts: four-state simulation, the operand bus check and proof, flat timing, IR per tile instance on the flat grid, targets, scan shift |
| `make operand-bus-proof` | The formal proof of the operand bus multicycle path (SymbiYosys, about 35 seconds) |
| `make ir-instances` | Static IR drop of every tile instance on one flat grid of the top and the eight tiles, with maps |
| `make power-windows` | Power of both levels over the virus run's evaluation and fold windows |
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
