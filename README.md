# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
`make signoff` ran from an empty build at commit fb29170 (runs/signoff_clean.rst): it rebuilt both levels from the committed files, and the tile passes `signoff` again with the same figures (SIGNOFF PASS, 28 checks).
The top does not pass. Its flow repeated the earlier run exactly (-86.6 ps of setup at SS as the flow leaves it), and the closing ECO, which now runs inside `make signoff`, ran to its end for the first time and took the top's sign-off to -25.4 ps of setup at SS on 46 endpoints, with hold met in both modes; 20 of tile 4's digest inputs and one cell input still miss their slew limits, and port register skew misses by 0.5 ps on one register.
Every other check of the top passes.
In the run's last part the timing reports of every level, mode and corner were written, and every own script passed except flat timing, which fails on the same setup miss; the hand-off views were still being written when the run was stopped, at the end of the session, so the views in build/ of that run are incomplete and none is recorded from it.
The top's earlier SIGNOFF PASS (commit 6dc1477) was read through tile views that left out the derates and the input edge; through corrected views the same layout missed setup by 36.2 ps.

![Routed array](runs/array.png)

The picture is the top after the closing ECO, drawn by scripts/layout_picture.py from the GDS of the make signoff run at commit fb29170 with the front-end layers and M6 and above left out (runs/signoff_clean.rst): the eight tiles along the north edge, the SRAM pairs under them, and the stream and register logic along the south edge.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks, with the tile bench and the outline goal, rebuilt from an empty build with the same figures | runs/signoff_clean.rst (make signoff at commit fb29170); runs/tile_grid_signoff.rst |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.66 mW on the virus fold window, 14.98 mW on the evaluation window | runs/power_windows.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die (6,620 um2), 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| Top's own logic | about 15,000 cells, at most 45,000 | 31,736 logic cells after synthesis (6,289 registers), buffers and ties aside | size check of the top's sign-off run (runs/array_signoff.txt) |
| Tile views against flat timing | agree on boundary paths | the old views read 46.9 ps of setup and 6.5 ps of hold better than flat timing on the worst paths, all accounted for; the new views carry the derates and an 80 ps input edge, about 10 ps harder than flat timing on input setup | runs/boundary_timing.rst |
| Top sign-off | SIGNOFF PASS | OPEN: slack, electrical, clocks and record (below, each in `signoff/pending`); every other check passes, DRC and LVS among them | runs/signoff_clean.rst |
| Top's layout | routed, GDS | routed by the flow and again by the closing ECO with no router violation, GDS with the tiles merged | runs/signoff_clean.rst |
| Top placed timing | WNS no worse than -45 ps at SS | -62.2 ps with the derated tile views (-1.4 ps under the old views) | runs/array_reflow.rst |
| Core clock, top | 893 ps at SS, 5% OCV; hold at FF | setup -25.4 ps at SS (46 endpoints, TNS -0.382 ns) on three paths: a bank controller's current_bank into the unload's beat registers, the stream load's word_rank into bank controller 0's write data, and the operand bus into tiles 6 and 7 (-21.3 ps); hold met in both modes, +13.0 ps at FF in func mode and +10.7 ps in shift mode | runs/signoff_clean.rst |
| Top clocks | port register skew at most 44.65 ps; clock pin slew at most 60 ps at TT | port register skew 45.2 ps at SS (one of 1,043 port registers over, a late one); clock pin slew 43.2 ps | runs/signoff_clean.rst |
| Top slew | 0.32 ns; 0.08 ns at the tile inputs | 21 pins over at SS: 20 of tile 4's digest inputs up to 0.2435 ns, and one cell input at 0.323 ns | runs/signoff_clean.rst |
| Flat timing, both levels | met | func setup -25.4 ps at SS, the top's own miss; met at FF and in shift mode; hold +22.5 ps at SS and +5.8 ps at FF in func mode, +20.0 ps and +5.8 ps in shift mode | runs/signoff_clean.rst |
| Timing reports | func and shift at SS, TT and FF, by level and flat | tile met everywhere; top and flat miss setup only at SS in func mode (-25.4 ps), and meet hold everywhere (+10.7 ps at FF in shift mode by the tile's views, +5.8 ps flat) | runs/timing_summary.rst, inside make signoff at commit fb29170 |
| Top IR share | 2.0% at virus power | 1.753% worst rail (12.3 mV) | runs/signoff_clean.rst |
| Array power | | 235.7 mW on the virus fold window, 205.6 mW of it in the eight tiles and sixteen SRAMs | runs/signoff_clean.rst |
| Static IR per tile instance | 3% at 1.25 times virus power | 1.676% VDD (u_tile_0), 1.369% VSS (u_tile_7), on one flat grid of the top and the eight tiles | runs/ir_instances.rst, latest run inside make signoff at commit fb29170 |
| Virus power window | the higher of evaluation and fold | fold, by 4.5% at the tile and 6.1% at the array (235.5 against 221.9 mW) | runs/power_windows.rst, on the databases of commit 6dc1477 |
| Operand bus multicycle path | proven | proven for all time by PDR and k-induction in all eight bank controllers | make operand-bus-proof |
| Top's channels | at most 10 um | 8.03 to 8.17 um | runs/array_close.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |

The top's and the tile's sign-off figures come from `make signoff` at commit fb29170, run from an empty build (runs/signoff_clean.rst); the rows naming other records come from the runs named in the last column, on the flow's routed database of the same layout before the closing ECO (runs/array_reflow.rst) or on earlier layouts where the record says so.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- The array's testbench of eleven runs and the tile's own bench of two, passing, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels, with the operand bus from array_control's bus_index into the tiles given two cycles in func mode, proven for all time by SymbiYosys (`make operand-bus-proof`) and asserted over the bench's runs (`make operand-bus-check`).
- The tile, from RTL to GDS, signed off by `signoff`, and its views, whose input arcs now carry the derates and an 80 ps input edge, with that edge as each input's max_transition (doc/plan.rst, Tile views).
- The gap between the tile's views and flat timing, accounted for in full on the worst setup and hold paths (runs/boundary_timing.rst). The 1,617 drivers that flat timing counted without parasitics all drive nothing, and the check now fails only on a loaded driver without them.
- `make signoff` from an empty build (commit fb29170, runs/signoff_clean.rst): it rebuilt both levels from the committed files in about five and a half hours, the tile's figures and the top's flow repeated their earlier runs exactly, and the closing ECO ran to its end inside it.
- The top's flow with the causes of its earlier ECO stages folded in: the multicycle path and a tile boundary hold margin in every stage, a BUFx12f register tree with far registers moved and slow branches centred, BUFx16f flank leaves, scan_mode buffered, rst_n's shift-mode hold, delay cells for hold repair, and repair margins. The five ECO stages left the Makefile; their records stay in runs/.
- The top's floorplan, grid and bumps, its clock tree with balanced branches to the tiles, the SRAMs and the flank registers, scan chains (24 on clk, 3 on hclk), and its crossing entries.
- IR drop per tile instance on one flat grid of the top and the eight tiles, every cell at its own virus power (`make ir-instances`), which replaced the sum of the two levels' drops. The fold window of the virus run binds for power at both levels.
- `make views` writes the hand-off views of both levels, `make timing-reports` the setup and hold reports of every level, mode and corner, and doc/integration.rst is the integration guide.
- RTL freeze, declared below.
- CI (`make ci`) passed in a clean clone at commits 30cdfd5 and 2bfbfbe, each in about 18 minutes with two cores a job, and at commit ad97202 in 35 minutes beside the tile's flow; later commits change the Makefile's thread counts, documents and records.

Open (the failing items stand in `signoff/pending` with their figures):
- The top misses setup by 25.4 ps at SS on 46 endpoints after the closing ECO, which took it from 86.6 ps: a bank controller's current_bank register into the unload's beat registers, clocked about 96 ps before it; the stream load's word_rank into bank controller 0's write data; and the operand bus data from the command crossing's held point registers into tiles 6 and 7 (-21.3 ps). Only the path from bus_index has a multicycle constraint; one on the held words would need a proof that is not written (doc/design_review.rst, C6).
- After the ECO's route, 20 of tile 4's digest inputs miss their 80 ps (0.2435 ns worst) and one cell input misses 0.32 ns by 3 ps; the ECO mended them under placement estimates, and the new routes made them slower. Port register skew misses by 0.5 ps on one late register, since the ECO aimed its clock buffers at its own mean of the port registers, 19 ps above sign-off's.
- Flat timing of the ECO's database fails on the same setup miss (-25.4 ps at SS in func mode) and passes its other three sessions, with hold met across the tile boundary.
- `make signoff` ran from an empty build but did not finish: it was stopped at the end of the session while `make views` wrote the top's constraints, after the top's sign-off, the own scripts and the timing reports had finished. The hand-off views of the closing ECO's database have not been written in full; the views recorded in runs/array_reflow.rst are of the flow's database before the ECO.
- The top's record check fails, since its figures differ from the record of the earlier layout in runs/signoff.csv; `make signoff SIGNOFF_RECORD=1` renews it once a run of this layout passes.
- Release 1.0 is not cut, since `signoff run --release` needs nothing pending.
- `make scripts-fail` was not run as a whole after the last changes; each bad-input case added in this round was run on its own and failed as it must.
- The fakeram has a typical view only; its slow and fast timing rest on a 10% derate.
- The top's hand-off Liberty keeps as written the constraints that stand under an exception or cross clocks (rst_n, hresetn and the scan ports among them), and every output arc of both levels' views drives a lumped load without derates, which the level above applies.
- Capture mode (scan_mode high, scan_en low) has no timing mode at sign-off.
- Repeated code: the placement, net collection and route steps that the closing ECO's two rounds each write out (eco_close.tcl and eco_trim.tcl; sharing them would change the first round's script and rerun it), the eight tile and bank controller instances written out in sumcheck_array.sv, the view sessions' loading steps in write_views.tcl, view_arcs.tcl and the hand-off scripts, the tool and file checks that the operand bus check shares in shape with the four-state check, and the tile bench's own copy of the bench package's constants.

RTL freeze: the RTL of commit 0e606c2 is frozen (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks (bench, coverage, mutants) of both levels, the operand bus check and proof, the tile's flow through placement with the flow and floorplan checks, and the early `signoff` check of both levels |
| `make signoff` | Every level from the committed files to GDS, the tile's sign-off beside the top's flow and closing ECO, then `signoff` on the top, and then the project's own scripts, the hand-off views and the timing reports side by side; `SIGNOFF_RECORD=1` writes both levels' figures to `runs/signoff.csv` |
| `make array-final` | The top through routing and GDS on the tile's views, under `build/sumcheck_array`; `array-place`, `array-cts` and `array-grt` stop earlier |
| `make array-eco-close` | The closing ECO's first round on the routed top (clock buffers ahead of the earliest port registers, slew, setup and hold repair on the flow's parasitics and placement estimates, then detailed route of the whole top along its global route), part of `make signoff` |
| `make array-eco-trim` | The closing ECO's second round, on the first round's extracted parasitics: the latest port registers moved one level up the clock tree, slew, setup and hold repair with margins, a buffer halfway along any net that stays over its slew limit, and detailed route of the whole top along its global route; part of `make signoff`, and sign-off and the hand-off views read its database |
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

The tile's flow runs with four threads; the top's synthesis and floorplan with eight, its later stages with twelve and its closing ECO and sign-off with fourteen, since results repeat exactly only at a fixed count.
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
