# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

**Release 1.0.** Both levels are signed off: `make signoff` ran at commit 4355cf9 from a clean checkout with an empty build, rebuilt both levels from the committed files in 4 hours 30 minutes, and ended with SIGNOFF PASS at the tile (26 checks) and at the top (28 checks; in the clone the lock check had no locked limits to compare), flat timing passing in func and shift at SS and FF, and every own script passing (runs/release_run.rst).
`signoff run --release` then passed at both levels on that run's databases, with the lock and the recorded figures compared (tile 28 checks, top 30).
Every figure below comes from that run at commit 4355cf9 unless its row names another record; later commits change only documents.
The top's margins are thin (setup +2.5 ps at SS, hold +0.6 ps at FF) against the aims of +10 ps and +3 ps; they are aims, not limits, and stay open below.
The top's earlier SIGNOFF PASS (commit 6dc1477) was read through tile views that left out the derates and the input edge; through corrected views the same layout missed setup by 36.2 ps.

![Routed array](runs/array.png)

The picture is the top after the closing ECO's second round, drawn by scripts/layout_picture.py from its GDS at commit 1668bb0 with the front-end layers and M6 and above left out (runs/eco_trim.rst); the release run rebuilt the same layout, byte for byte in its DEF (runs/release_run.rst). It shows the eight tiles along the north edge, the SRAM pairs under them, and the stream and register logic along the south edge.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS in the release run, 26 checks with the tile bench and the outline goal, its 18 figures equal to the record; the release bars pass with 28 checks, the lock and all 20 recorded figures compared | runs/release_run.rst, runs/release_signoff.txt |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.66 mW on the virus fold window, 14.98 mW on the evaluation window | runs/power_windows.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die (6,620 um2), 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| Top's own logic | about 15,000 cells, at most 45,000 | 31,736 logic cells after synthesis (6,289 registers), buffers and ties aside | size check of the top's sign-off run (runs/array_signoff.txt) |
| Tile views against flat timing | agree on boundary paths | the old views read 46.9 ps of setup and 6.5 ps of hold better than flat timing on the worst paths, all accounted for; the new views carry the derates and an 80 ps input edge, about 10 ps harder than flat timing on input setup | runs/boundary_timing.rst |
| Top sign-off | SIGNOFF PASS | PASS in the release run, 28 checks, its 20 figures equal to the record in runs/signoff.csv; the release bars pass with 30 checks, the lock and all 22 recorded figures compared | runs/release_run.rst, runs/release_signoff.txt |
| Top's layout | routed, GDS | routed by the flow and again by both rounds of the closing ECO with no router violation (the second round's changed nets and the other nets of their cells among the kept wires), GDS with the tiles merged | runs/release_run.rst; runs/eco_trim.rst |
| Top placed timing | WNS no worse than -45 ps at SS | -62.2 ps with the derated tile views (-1.4 ps under the old views) | runs/array_reflow.rst |
| Core clock, top | 893 ps at SS, 5% OCV; hold at FF | setup +2.5 ps at SS (u_command_crossing.point[203] into tile 0's operand input), +170.1 ps at TT, +237.4 ps at FF; hold +0.6 ps at FF in both modes, on a scan hop between two digest port registers; under the aims of +10 ps and +3 ps | runs/release_run.rst; paths in runs/eco_trim.rst |
| Top clocks | port register skew at most 44.65 ps; clock pin slew at most 60 ps at TT | port register skew 39.9 ps at SS; clock pin slew 57.4 ps | runs/release_run.rst; runs/eco_trim.rst |
| Top slew | 0.32 ns; 0.08 ns at the tile inputs | no pin over; worst tile input 62.1 ps at SS (u_tile_4/opnd_in_data[10]) | runs/release_run.rst; runs/eco_trim.rst |
| Flat timing, both levels | met | met in all four sessions: func setup +3.7 ps at SS and +223.6 ps at FF, hold +22.4 ps at SS and +0.6 ps at FF; shift setup +378.5 ps and +624.3 ps, hold +20.3 ps and +0.6 ps | runs/release_run.rst (make own-checks inside the release run) |
| Timing reports | func and shift at SS, TT and FF, by level and flat | met everywhere at every level: the top by the tile's views +2.5 ps of setup at SS in func mode and +0.6 ps of hold at FF, flat +3.7 ps and +0.6 ps, the tile +28.7 ps and +6.0 ps | runs/timing_summary.rst, written by the release run |
| Top IR share | 2.0% at virus power | 1.753% worst rail (VSS, 12.3 mV), 1.597% VDD | runs/release_run.rst; runs/eco_trim.rst |
| Array power | | 235.6 mW on the virus fold window, 205.6 mW of it in the eight tiles and sixteen SRAMs | runs/release_run.rst; runs/eco_trim.rst |
| Static IR per tile instance | 3% at 1.25 times virus power | 1.677% VDD (u_tile_0), 1.369% VSS (u_tile_7), on one flat grid of the top and the eight tiles | runs/ir_instances.rst, make ir-instances inside the release run |
| Virus power window | the higher of evaluation and fold | fold, by 4.5% at the tile and 6.3% at the array (235.6 against 221.6 mW) | runs/power_windows.rst, on the databases of commit 1668bb0, and again on the release run's, which are the same files |
| Operand bus multicycle path | proven | proven for all time by PDR and k-induction in all eight bank controllers | make operand-bus-proof |
| Top's channels | at most 10 um | 8.03 to 8.17 um | runs/array_close.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |

The sign-off, flat timing, IR, timing report and view figures come from the release run, `make signoff` at commit 4355cf9 from a clean checkout (runs/release_run.rst). Its sign-off reports give, check by check, the same figures as the top's sign-off at commit 1668bb0 and the tile's at e3fbf51 (runs/eco_trim.rst), whose paths and causes that record reads; the layout is the same, byte for byte in its DEF. The power windows (runs/power_windows.rst) were measured on the databases of commit 1668bb0 and measured again, with the same figures, on the release run's, which have the same SHA-256. The rows naming other records come from the runs named in the last column, on the flow's routed database of the same layout before the closing ECO (runs/array_reflow.rst) or on earlier layouts where the record says so.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- The array's testbench of eleven runs and the tile's own bench of two, passing, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels, with the operand bus from array_control's bus_index into the tiles given two cycles in func mode, proven for all time by SymbiYosys (`make operand-bus-proof`) and asserted over the bench's runs (`make operand-bus-check`).
- The tile, from RTL to GDS, signed off by `signoff`, and its views, whose input arcs now carry the derates and an 80 ps input edge, with that edge as each input's max_transition (doc/plan.rst, Tile views).
- The gap between the tile's views and flat timing, accounted for in full on the worst setup and hold paths (runs/boundary_timing.rst). The 1,617 drivers that flat timing counted without parasitics all drive nothing, and the check now fails only on a loaded driver without them.
- Release 1.0: `make signoff SIGNOFF_RECORD=1` from a clean checkout at commit 4355cf9 (runs/release_run.rst) rebuilt both levels from the committed files in 4 hours 30 minutes, inside the five hours asked, and every stage repeated its earlier run exactly. It ended with SIGNOFF PASS at both levels, flat timing passing in all four sessions, OWN CHECKS PASS, the timing reports met everywhere and all 32 hand-off views written. `signoff run --release` then passed at both levels (tile 28 checks, top 30, lock and recorded figures compared). The tile's 15 hand-off files were made by `make` of those files in the same checkout during the run, after the tile's sign-off; the run found them up to date.
- The top's flow with the causes of its earlier ECO stages folded in: the multicycle path and a tile boundary hold margin in every stage, a BUFx12f register tree with far registers moved and slow branches centred, BUFx16f flank leaves, scan_mode buffered, rst_n's shift-mode hold, delay cells for hold repair, and repair margins. The five ECO stages left the Makefile; their records stay in runs/.
- The top's floorplan, grid and bumps, its clock tree with balanced branches to the tiles, the SRAMs and the flank registers, scan chains (24 on clk, 3 on hclk), and its crossing entries.
- IR drop per tile instance on one flat grid of the top and the eight tiles, every cell at its own virus power (`make ir-instances`), which replaced the sum of the two levels' drops. The fold window of the virus run binds for power at both levels.
- `make views` writes the hand-off views of both levels, `make timing-reports` the setup and hold reports of every level, mode and corner, and doc/integration.rst is the integration guide.
- RTL freeze, declared below.
- CI (`make ci`) passed in a clean clone at commit 4355cf9 in 13 minutes, two cores a job, beside the release run, and again at the release commit a41c90b in 15 minutes; the later commits change only documents.
- Port register skew and clock pin slew at the top, met by the closing ECO's second round, which measures skew as sign-off does (doc/design_review.rst, C9).
- The top's sign-off: SIGNOFF PASS at commit 1668bb0 (29 checks, figures recorded), and again in the release run with the same figures. The closing ECO's second round found the causes of its last misses (doc/design_review.rst, C10 to C12): the repair's own estimates on the nets of the cells that it resized, which it now checks against the extraction read back after each repair; the base flow's buffer chains in 20 digest hops from tile 3 to tile 4, now taken out; and far-end slews on long nets, now buffered halfway from 85% of the limit. Its route keeps the wires of every net outside the cells that the changed nets reach, about 38,500 of the top's 51,400 signal nets.
- Flat timing of both levels together, met in all four sessions (func and shift at SS and FF), so `signoff/pending` is empty.
- The virus power windows on the final databases: the fold window binds at both levels (runs/power_windows.rst).
- `make scripts-fail` ran as a whole in the release run's checkout at commit 4355cf9, after the run (13 cases, BAD INPUT TEST PASS): every own script failed on its bad input, the SPEF subset that the closing ECO reads back among them.

Open (nothing stands in `signoff/pending`):
- Margins: the top meets setup by 2.5 ps at SS and hold by 0.6 ps at FF, flat timing by 3.7 ps and 0.6 ps, against the aims of +10 ps and +3 ps; port register skew (39.9 ps against 44.65 ps) is 10.6% under its limit, and clock pin slew (57.4 ps against 60 ps at TT) 4.3% under it, short of the 5% aim. The hold figure is a scan hop between two digest port registers, whose clock leaves the second round routes again (C13); keeping those clock wires, or the wires of cells that changed flavour only, stopped the route with DRT-1231 on one scan enable pin.
- The hand-off views' README.txt (written by flow/common/handoff_readme.py) says that all arcs of the top's models are nominal; in fact their input constraints carry the derates and the 80 ps input edge as the tile's do, and only the output arcs of both levels' models are nominal (doc/integration.rst, Hand-off views). The generator is a build input of release 1.0, so the text is corrected in the documents and not in the release.
- The fakeram has a typical view only; its slow and fast timing rest on a 10% derate.
- The top's hand-off Liberty keeps as written the constraints that stand under an exception or cross clocks (rst_n, hresetn and the scan ports among them), and every output arc of both levels' views drives a lumped load without derates, which the level above applies.
- Capture mode (scan_mode high, scan_en low) has no timing mode at sign-off.
- Repeated code: the placement, net collection and route steps that the closing ECO's two rounds each write out (eco_close.tcl and eco_trim.tcl; sharing them would change the first round's script and rerun it) and the loading steps that they share with the tile's ECO, the eight tile and bank controller instances written out in sumcheck_array.sv, the view sessions' loading steps in write_views.tcl, view_arcs.tcl and the hand-off scripts, the tool and file checks that the operand bus check shares in shape with the four-state check, and the tile bench's own copy of the bench package's constants.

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
| `make array-eco-trim` | The closing ECO's second round, on the first round's extracted parasitics: the base flow's buffer chains taken out of the digest hops, the latest port registers moved one level up the clock tree, slew, setup and hold repair with margins, read against the extraction of every unchanged net after each repair and repeated until it holds, a buffer halfway along any net over 85% of its slew limit, and detailed route of the changed nets and the other nets of their cells among the kept wires; part of `make signoff`, and sign-off and the hand-off views read its database |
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
