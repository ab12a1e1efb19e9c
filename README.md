# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream port, the adder tree over the tiles' round sums and an AHB-Lite register port.

**Release 1.1 (tag release-1.1) is the signed-off release**: `make signoff` gave SIGNOFF PASS at both levels in func, shift and capture mode, with every own script passing (runs/release_1_1.rst).
Its figures come from that run in a clean clone at commit 91d8d0c (the tile's and the top's flow stages from commits 2e87a45 to a412a0f, whose stage inputs are equal to 91d8d0c's); the release 1.0 column from `make signoff` at commit 4355cf9 (tag release-1.0, runs/release_run.rst).

![Routed array](runs/array_1_1.png)

Release 1.1's top (runs/release_1_1.rst): eight tiles along the north edge, the SRAM pairs under them, stream and register logic along the south edge.

## Targets and results

| Target | Specification or aim | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | PASS, func and shift | PASS, func, shift and capture |
| Tile setup / hold | 893 ps at SS, 5% OCV; aim +10 / +3 ps | +28.7 / +6.0 ps | +28.7 / +6.0 ps |
| Top setup / hold at sign-off | aim +10 / +3 ps | +2.5 / +0.6 ps | **+9.1** / +8.8 ps |
| Top flat timing, setup / hold | aim +10 / +3 ps | +3.7 / +0.6 ps | +15.9 / +5.8 ps |
| Top clock slew, port skew, signal slew | aim 5% under the limits | 57.4, 39.9 ps, no miss | 51.3 / 60, 37.4 / 44.65, **305.2** / 320 ps |
| Top closed by its own flow | at most one ECO stage | two ECO rounds | one ECO stage |
| Top placed setup at SS | aim -45 ps | -62.2 ps | **-66.8 ps** |
| Top routed by its own flow, extracted | met | -86.6 ps | -18.9 ps, +10.3 ps at global route |
| Global route against extraction, 100 worst paths | aim within 10 ps | +56 against -24 ps on the worst | **mean -20.4, worst -55.7 ps** |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | 10.184 |
| Static IR per tile instance | 3% at 1.25 x virus power | 1.677% | 1.681% |
| Top cell area, wire, fold-window power | record | 6,539 um2, 878,213 um, 235.6 mW | 6,472 um2, 888,563 um, 235.5 mW |
| Digest latency | at most 11 cycles | 10 | 10 |

Bold figures miss their aim; tb/pending lists them.

## Status

Closed in release 1.1:
- The held operand words (433 flops) take the two-cycle setup of bus_index in every stage, at sign-off and in flat timing, proven by `make operand-bus-proof` together with the tile's result protocol, which the same target proves on the tile (doc/plan.rst, Operand bus multicycle path).
- Capture mode at both levels: constraints, sign-off modes, flat timing, timing reports and hand-off views (doc/integration.rst, Capture).
- Wire RC of the top's flow fitted to the tile's extraction (doc/plan.rst, Wire parasitics); one closing ECO stage, which routes again past DRT-1231.
- The release bars (`signoff run --release`) pass at both levels, and CI (`make ci`) passed in clean clones at commits 19bcec7 and ed8f1a2 (runs/release_1_1.rst).

Open (tb/pending lists them; doc/design_review.rst, Release 1.1 run):
- Top setup +9.1 ps and signal slew 4.6% under the limit, against margins of +10 ps and 5%. The closing ECO on the branch after the release (commit 8433c00) estimates with the top's own wire fit and read +11.4 ps and every slew 5% under on the same layout, in the sign-off's timing checks only.
- The fit to the tile gives the top's long nets too little capacitance, so global route and the ECO's estimates run optimistic (correlation aim missed) and placed setup misses -45 ps.
- `make signoff` from an empty build adds up to about 5 h 10 min on this host, against an aim of about 3 h 30 min.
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
