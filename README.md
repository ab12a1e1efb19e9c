# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream port, the adder tree over the tiles' round sums and an AHB-Lite register port.

**Release 1.0 (tag release-1.0) is the signed-off release.** Release 1.1 is not cut: its run (runs/release_1_1.rst) signed the tile off in all three modes and took the top through its own flow to -18.9 ps of setup after routing, against -86.6 ps in release 1.0, but the top's closing ECO stopped in detailed route, so the top has no release 1.1 sign-off.
The release 1.0 column comes from `make signoff` at commit 4355cf9 (runs/release_run.rst); the release 1.1 column from the run at commits 2e87a45 (tile) and 20f568d to a412a0f (top).

![Routed array](runs/array.png)

The picture is release 1.0's top (runs/eco_trim.rst): eight tiles along the north edge, the SRAM pairs under them, stream and register logic along the south edge.

## Targets and results

| Target | Specification or aim | Release 1.0 | Release 1.1 run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS | PASS, 27 checks, func, shift and capture |
| Tile setup / hold | 893 ps at SS, 5% OCV; aim +10 / +3 ps | +28.7 / +6.0 ps | +28.7 / +6.0 ps, capture equal to shift |
| Top sign-off | SIGNOFF PASS | PASS, +2.5 ps setup, +0.6 ps hold | not run: ECO stopped (DRT-1231) |
| Top placed setup at SS | aim -45 ps | -62.2 ps | -66.8 ps |
| Top setup at global route | met with the repair margin | -65.6 ps | +10.3 ps, no overflow |
| Top routed by its own flow, extracted | met | -86.6 ps, 34 slew pins | -18.9 ps (TNS -51.5 ps), 3 slew pins |
| Global route against extraction, 100 worst paths | aim within 10 ps | +56 against -24 ps on the worst | mean -20.4 ps, worst -55.7 ps |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | 10.184 |
| Static IR per tile instance | 3% at 1.25 x virus power | 1.677% VDD | not rerun |
| Digest latency | at most 11 cycles | 10 | 10 |

## Status

Closed in this work:
- The held operand words (433 flops) take the two-cycle setup of bus_index in every stage, at sign-off and in flat timing, proven by `make operand-bus-proof` given a tile property that `make operand-bus-check` asserts (doc/plan.rst, Operand bus multicycle path).
- Capture mode at both levels: constraints, sign-off modes, flat timing, timing reports and hand-off views (doc/integration.rst, Capture).
- Wire RC of the top's flow fitted to the tile's extraction, with `make wire-rc` and `make grt-slack` (doc/plan.rst, Wire parasitics).
- One closing ECO stage (`make array-eco`) in place of two rounds; the hand-off README text on nominal arcs is corrected.
- CI (`make ci`) passed in a clean clone at commit a412a0f.

Open (tb/pending lists them):
- The top's release 1.1 sign-off: the ECO's route of the changed nets stopped with DRT-1231 on u_bank_ctrl_6.write_data_q[13]/SI; `ECO_FULL_ROUTE=1` is untried.
- The fit to the tile gives the top's long nets too little capacitance (M5 0.142 against 0.183 fF/um), which misses the 10 ps correlation aim; a fit to the top's own extraction is next.
- The tile keeps the kit's wire RC, and the held-word proof's tile property is asserted, not proven.
- The SRAM has a typical view only (10% derate); the views' output arcs are nominal.

## Using the repository

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|
| `make ci` | The test command: function checks of both levels, the operand bus check and proof, the tile's flow through placement with its checks, the early sign-off of both levels |
| `make signoff` | Both levels from the committed files to GDS with the top's closing ECO, `signoff` on both, the own checks, hand-off views and timing reports; `SIGNOFF_RECORD=1` writes `runs/signoff.csv`. A stopped run resumes from its last finished stage |
| `make array-grt`, `make array-eco` | The top through global route, or through its closing ECO |
| `make own-checks` | Four-state simulation, operand bus check and proof, flat timing, IR per tile instance, targets, scan shift |
| `make views`, `make timing-reports` | Hand-off views in `build/views_handoff`, timing reports of every level, mode and corner |
| `make wire-rc`, `make grt-slack`, `make cell-mix` | Wire estimates against the extraction, and the cell mix of a database |
| `make scripts-fail` | Each own check on a bad input, which it must fail |

The tile's flow runs on twelve threads from its floorplan, the top on eight, then twelve, and its ECO on fourteen. `build/` may be a link to a folder elsewhere. The plan, interface, integration guide, verification and design review are in `doc/`, run records in `runs/`.
