# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream load and unload port, the adder tree over the tiles' round sums and an AHB-Lite register port.

The design is **not signed off**.
The tile passes `signoff` (SIGNOFF PASS, 28 checks, run again at commit ef019d1).
The top does not: its earlier SIGNOFF PASS (commit 6dc1477) was read through tile views that left out the derates and the input edge, and through corrected views the same layout misses setup by 36.2 ps at SS.
The top was therefore run again from synthesis with the corrected views and with the causes of its earlier ECO stages folded into its flow; routed with no router violation and signed off as the flow leaves it, it misses setup by 86.6 ps at SS (221 endpoints), shift-mode hold by 3.9 ps at FF on one scan input, its slew limit on 34 pins and its port register skew by 0.6 ps (runs/array_reflow.rst).
Through the corrected views the top's sign-off and flat timing now agree: flat timing of the same databases gives -85.0 ps of setup at SS in func mode on a path inside the top, and meets hold on every path across the tile boundary, where it had missed by 5.2 ps.
No single `make signoff` run from a clean checkout has produced these results end to end; they come from the stage runs and sign-off runs named below.

![Routed array](runs/array.png)

The picture is the top as the flow leaves it, drawn from its GDS with the front-end layers and M6 and above left out (commit 47ca099 for the flow, runs/array_reflow.rst): the eight tiles along the north edge, the SRAM pairs under them, and the stream and register logic along the south edge.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks, with the tile bench and the outline goal | runs/tile_grid_signoff.rst; run again at commit ef019d1 |
| Core clock, tile | 893 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +28.7 ps at SS, hold +6.0 ps at FF, routed | runs/tile_grid_signoff.rst |
| Tile IR share | 0.4% at virus power | 0.339% VDD, 0.331% VSS | runs/tile_grid_signoff.rst |
| Tile power | | 15.66 mW on the virus fold window, 14.98 mW on the evaluation window | runs/power_windows.rst |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | virus run of the testbench |
| Tile size | about 25,000 cells | 26,856 cells after synthesis, one lane | runs/cell_table.rst |
| Tile outline | 1.6 : 1 at 58% utilization | 64.7 x 102.3 um die (6,620 um2), 1.58 : 1, 60% after routing | runs/tile_route_signoff.rst |
| Top's own logic | about 15,000 cells, at most 45,000 | 31,736 logic cells after synthesis (6,289 registers), buffers and ties aside | size check of the top's sign-off run (runs/array_signoff.txt) |
| Tile views against flat timing | agree on boundary paths | the old views read 46.9 ps of setup and 6.5 ps of hold better than flat timing on the worst paths, all accounted for; the new views carry the derates and an 80 ps input edge, about 10 ps harder than flat timing on input setup | runs/boundary_timing.rst |
| Top sign-off | SIGNOFF PASS | FAIL: slack, electrical and clocks (below); every other check passes | runs/array_reflow.rst |
| Top's layout | routed, GDS | routed by the flow with no router violation, GDS with the tiles merged, DRC and LVS as below | runs/array_reflow.rst |
| Top placed timing | WNS no worse than -45 ps at SS | -62.2 ps with the derated tile views (-1.4 ps under the old views) | runs/array_reflow.rst |
| Core clock, top | 893 ps at SS, 5% OCV; hold at FF | setup -86.6 ps at SS (221 endpoints, TNS -4.52 ns), from the command crossing's held point registers to the tiles' operand inputs; hold in func mode +4.2 ps at FF, +8.3 ps at SS; -3.9 ps at FF in shift mode on scan_in[152] | runs/array_reflow.rst |
| Top clocks | port register skew at most 44.65 ps; clock pin slew at most 60 ps at TT | port register skew 45.3 ps at SS (12 of 1,043 port registers over); clock pin slew 45.3 ps | runs/array_reflow.rst |
| Top slew | 0.32 ns; 0.08 ns at the tile inputs | 34 pins over at SS, worst 0.472 ns, and the tiles' digest inputs up to 0.213 ns | runs/array_reflow.rst |
| Flat timing, both levels | met | func setup -85.0 ps at SS on a path inside the top; hold +15.2 ps at SS and +5.8 ps at FF in func mode, +0.5 ps at SS and -3.9 ps at FF in shift mode | runs/array_reflow.rst |
| Timing reports | func and shift at SS, TT and FF, by level and flat | tile met everywhere; top and flat miss setup only at SS in func mode, and hold only at TT and FF in shift mode on scan_in[152] | runs/timing_summary.rst |
| Top IR share | 2.0% at virus power | 1.752% worst rail (12.3 mV) | runs/array_reflow.rst |
| Array power | | 235.5 mW on the virus fold window, 205.6 mW of it in the eight tiles and sixteen SRAMs | runs/array_reflow.rst |
| Static IR per tile instance | 3% at 1.25 times virus power | 1.665% VDD (u_tile_0), 1.369% VSS (u_tile_7), on one flat grid of the top and the eight tiles | runs/ir_instances.rst |
| Virus power window | the higher of evaluation and fold | fold, by 4.5% at the tile and 6.1% at the array (235.5 against 221.9 mW) | runs/power_windows.rst, on the databases of commit 6dc1477 |
| Operand bus multicycle path | proven | proven for all time by PDR and k-induction in all eight bank controllers | make operand-bus-proof |
| Top's channels | at most 10 um | 8.03 to 8.17 um | runs/array_close.rst |
| Digest latency | at most 11 core cycles | 10 cycles | testbench digest run |

The top's figures come from `signoff run signoff/sumcheck_array.toml -j 8` on the flow's routed database (commit 47ca099 for the flow, configuration of commit 9fbc1b0) and from the flat timing check on its outputs; the figures named with commit 6dc1477 come from the earlier layout and its sign-off, and the rest from the runs named in the last column.

## Status

Closed:
- Specification, reference model and RTL of both levels, with the tile built with one lane.
- The array's testbench of eleven runs and the tile's own bench of two, passing, with coverage and mutants passing their bars; the surviving mutants are listed with their reasons in doc/verification.rst.
- Constraints for the func and shift modes of both levels, with the operand bus from array_control's bus_index into the tiles given two cycles in func mode, proven for all time by SymbiYosys (`make operand-bus-proof`) and asserted over the bench's runs (`make operand-bus-check`).
- The tile, from RTL to GDS, signed off by `signoff`, and its views, whose input arcs now carry the derates and an 80 ps input edge, with that edge as each input's max_transition (doc/plan.rst, Tile views).
- The gap between the tile's views and flat timing, accounted for in full on the worst setup and hold paths (runs/boundary_timing.rst). The 1,617 drivers that flat timing counted without parasitics all drive nothing, and the check now fails only on a loaded driver without them.
- The top's flow with the causes of its earlier ECO stages folded in: the multicycle path and a tile boundary hold margin in every stage, a BUFx12f register tree with far registers moved and slow branches centred, BUFx16f flank leaves, scan_mode buffered, rst_n's shift-mode hold, delay cells for hold repair, and repair margins. The five ECO stages left the Makefile; their records stay in runs/.
- The top's floorplan, grid and bumps, its clock tree with balanced branches to the tiles, the SRAMs and the flank registers, scan chains (24 on clk, 3 on hclk), and its crossing entries.
- IR drop per tile instance on one flat grid of the top and the eight tiles, every cell at its own virus power (`make ir-instances`), which replaced the sum of the two levels' drops. The fold window of the virus run binds for power at both levels.
- `make views` writes the hand-off views of both levels, `make timing-reports` the setup and hold reports of every level, mode and corner, and doc/integration.rst is the integration guide.
- RTL freeze, declared below.
- CI (`make ci`) passed in a clean clone at commits 30cdfd5 and 2bfbfbe, each in about 18 minutes with two cores a job; later commits change only documents and records.

Open (the failing items stand in `signoff/pending` with their figures):
- The top misses setup by 86.6 ps at SS. The point and configuration words that the operand bus carries from the command crossing's held registers reach the tiles across about 400 um at one cycle, through nets whose edges reach 260 ps; only the path from bus_index has a multicycle constraint. The closing ECO buffered the 137 slow nets and read +0.2 ps of setup in its session, but its detailed route of 2,615 nets had not finished at the end of the session, so it has no sign-off run.
- The top misses its slew limit on 34 pins (0.472 ns worst) and on the tiles' digest inputs against their 80 ps (0.213 ns worst), its port register skew by 0.6 ps, and shift-mode hold at FF by 3.9 ps on one scan input, whose buffer the earlier RVT stage swapped.
- Flat timing fails on the same setup miss and on that shift-mode hold miss; both stand in `signoff/pending`.
- No `make signoff` from a clean checkout has been run end to end. The stages and sign-off runs above were each run on their own from the committed scripts.
- Release 1.0 is not cut, since `signoff run --release` needs nothing pending.
- `make scripts-fail` was not run as a whole after the last changes; each bad-input case added in this round was run on its own and failed as it must.
- The fakeram has a typical view only; its slow and fast timing rest on a 10% derate.
- The top's hand-off Liberty keeps as written the constraints that stand under an exception or cross clocks (rst_n, hresetn and the scan ports among them), and every output arc of both levels' views drives a lumped load without derates, which the level above applies.
- Capture mode (scan_mode high, scan_en low) has no timing mode at sign-off.
- The closing ECO (`make array-eco-close`) stands outside `make signoff`; its run on the new top is recorded in runs/array_reflow.rst.
- Repeated code: the eight tile and bank controller instances written out in sumcheck_array.sv, the view sessions' loading steps in write_views.tcl, view_arcs.tcl and the hand-off scripts, the tool and file checks that the operand bus check shares in shape with the four-state check, and the tile bench's own copy of the bench package's constants.

RTL freeze: the RTL of commit 0e606c2 is frozen (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: `signoff` function checks (bench, coverage, mutants) of both levels, the operand bus check and proof, the tile's flow through placement with the flow and floorplan checks, and the early `signoff` check of both levels |
| `make signoff` | Every level from the committed files to GDS, the tile's sign-off beside the top's flow, then `signoff` on the top, the project's own scripts, the hand-off views and the timing reports |
| `make array-final` | The top through routing and GDS on the tile's views, under `build/sumcheck_array`; `array-place`, `array-cts` and `array-grt` stop earlier |
| `make array-eco-close` | The closing ECO on the routed top (slew, setup and hold repair on the extracted parasitics, then detailed route of the changed nets), outside `make signoff` |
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
