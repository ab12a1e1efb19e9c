# Shandur-SC sumcheck prover array

Shandur-SC is the prover core of a verifiable-computation accelerator: a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime 2^31 - 1, in ASAP7 at 1.12 GHz.
Eight identical hardened tiles (level `sumcheck_tile`) compute the equality factors, round sums and folds, and the top (level `sumcheck_array`) holds sixteen 256 x 128 SRAMs, their bank controllers, a 256-bit AXI4-Stream port, the adder tree over the tiles' round sums and an AHB-Lite register port.

**Release 1.1 (tag release-1.1) is the signed-off release**: `make signoff` gave SIGNOFF PASS at both levels in func, shift and capture mode, with every own script passing, in a clean clone at commit 91d8d0c (runs/release_1_1.rst). Release 1.0's figures come from commit 4355cf9 (tag release-1.0, runs/release_run.rst).
Since then the closing ECO estimates with the top's own wire fit and adds delay cells at the tile boundary: `make signoff` on release 1.1's routed top at commit f289f95 (run B, runs/eco_own_fit.rst) gave SIGNOFF PASS at both levels in every mode, with every own script passing, and meets every margin target.

**The current layout is signed off at both levels.** Commit f670891 keeps the tile's opnd_in_ready low while its reset register holds it in reset, and times scan_en in shift mode at both levels; commit bd7bf5d makes the tile's ECO repair setup and route the whole tile again; commit bc1ad50 lists the reset bypass's crossings in shift mode; commit 82f2db8 lets the top's closing ECO move a port register behind a slow branch of the clock tree to a leaf nearby. `make signoff` in a clean clone at commit 82f2db8 (stages up to the top's routed flow built in the same clone at d0a63d2 from an empty build, whose inputs 82f2db8 does not change; runs/tile_reset_scan_enable.rst) gave SIGNOFF PASS at both levels in func, shift and capture mode, with every own script passing. The tile's setup (+1.9 ps) and the top's flat timing (+1.4 ps setup, +1.3 ps hold) miss their aims. Run B at commit f289f95 is the last layout made before these fixes; check it out to rebuild it, whose tile ECO still routes only the changed nets.

![Routed array](runs/array_reset_fix.png)

The top at commit 82f2db8: eight tiles along the north edge, the SRAM pairs under them, stream and register logic along the south edge.

## Targets and results

| Target | Specification or aim | Release 1.0 | Release 1.1 | Run B, f289f95 | 82f2db8 |
|---|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | func, shift | func, shift, capture | func, shift, capture | func, shift, capture |
| Tile setup / hold | 893 ps at SS, 5% OCV; aim +10 / +3 ps | +28.7 / +6.0 ps | +28.7 / +6.0 ps | +28.7 / +6.0 ps | **+1.9** / +5.0 ps |
| Top setup / hold, sign-off | aim +10 / +3 ps | +2.5 / +0.6 ps | **+9.1** / +8.8 ps | +13.7 / +5.8 ps | +12.4 / +4.2 ps |
| Top setup / hold, flat timing | aim +10 / +3 ps | +3.7 / +0.6 ps | +15.9 / +5.8 ps | +13.7 / +5.8 ps | **+1.4** / **+1.3** ps |
| Top clock slew, port skew, signal slew | 5% under 60, 44.65 ps and each pin's limit | 57.4, 39.9 ps; no target yet | 51.3, 37.4 ps, **4.6% under** | 51.3, 34.5 ps, 24% under | not read, 39.95 ps; 0 pins over (worst 59.4 of 80 ps) |
| Top closed by its own flow | at most one ECO stage | two ECO rounds | one ECO stage | one ECO stage | one ECO stage |
| Top placed setup at SS | aim -45 ps | -62.2 ps | **-66.8 ps** | same flow | not read |
| Global route against extraction, 100 worst paths | aim within 10 ps | +56 vs -24 ps on the worst | **mean -20.4 ps** | same flow | not read |
| Throughput | lane_cycles_per_pair at most 10.5 | 10.184 | 10.184 | 10.184 | 10.184 |
| Static IR per tile instance | 3% at 1.25 x virus power | 1.677% | 1.681% | 1.681% | 1.769% |
| Top cell area, wire, fold-window power | record | 6,539 um2, 878,213 um, 235.6 mW | 6,472 um2, 888,563 um, 235.5 mW | 6,475 um2, 888,795 um, 235.5 mW | 6,503 um2, 892,052 um, 234.7 mW |
| Digest latency | at most 11 cycles | 10 | 10 | 10 | 10 |

Bold figures miss their aim or limit. Hold is the worst corner (FF). The last column comes from `make signoff` in a clean clone at 82f2db8 (runs/tile_reset_scan_enable.rst); "not read" marks a figure that was not taken from that run.

## Status

Closed:
- The held operand words (433 flops) take bus_index's two-cycle setup in every stage, at sign-off and in flat timing, proven by `make operand-bus-proof` with the tile's result protocol, proven on the tile (doc/plan.rst, Operand bus multicycle path).
- Capture mode at both levels: constraints, sign-off modes, flat timing, timing reports, views (doc/integration.rst, Capture).
- One closing ECO stage, which routes again past DRT-1231; since run B, the release's margin targets at the top.
- Release bars (`signoff run --release`) and CI (`make ci`) pass, for release 1.1 and again after run B (CI at commit 94d1ba9; runs/eco_own_fit.rst).
- The tile takes no operand beat while its reset register holds it in reset, which the tile bench's reset-release test checks, and scan_en is timed in shift mode at both levels; both levels are signed off with both at commit 82f2db8, and CI passed at commit bdc2896 (runs/tile_reset_scan_enable.rst).
- The top's port skew at clk: the closing ECO moves a port register behind a slow branch of the tree to a leaf nearby (39.95 ps against 44.65 ps at 82f2db8).
- The command latency at the ports (Interface, Commands): a bench of its own writes LOAD and UNLOAD at many phases of hclk against clk and checks the clk edge at which each stream port is first high, for UNLOADs of four words; it writes no single-word UNLOAD, whose earlier edge (13, not 14) was seen in one run of a copy of it only (`make command-latency`, in CI and the own checks, and an extra bench of the array's mutant check); it fails on a command crossing that starts commands one clk edge early, which every other test passes. CI passed at commit 5a579aa in a fresh clone with an empty HOME in 18 minutes, within its 20-minute aim (at 8e801eb it took 21 minutes on the same host; runs/command_latency.rst).

Open (tb/pending; doc/design_review.rst):
- The tile's setup (+1.9 ps) and the top's flat timing (+1.4 ps setup, +1.3 ps hold) miss the +10 ps and +3 ps aims; the top's port skew keeps 4.7 ps to its limit.
- Global route is optimistic on the top's long buses, whose coupling a per-layer estimate cannot express (mean -20.4 ps against the 10 ps aim); placed setup misses -45 ps.
- `make signoff` from an empty build takes about 5 h on this host, against about 3 h 30 min.
- The ECO's last fallback route (all wires off) has not been run. The SRAM has a typical view only (10% derate); the views' output arcs are nominal.

## Using the repository

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS at every level signs the design off.

| Command | Result |
|---|---|---|
| `make ci` | The test command: function checks of both levels, the operand bus check and proof, the command latency check, the tile's flow through placement with its checks, the early sign-off of both levels |
| `make signoff` | Both levels from the committed files to GDS with the top's closing ECO, `signoff` on both, the own checks, hand-off views and timing reports; `SIGNOFF_RECORD=1` writes `runs/signoff.csv`. A stopped run resumes from its last finished stage |
| `make array-grt`, `make array-eco` | The top through global route, or through its closing ECO |
| `make own-checks` | Four-state simulation, operand bus check and proof, command latency, flat timing, IR per tile instance, targets, scan shift |
| `make views`, `make timing-reports` | Hand-off views in `build/views_handoff`, timing reports of every level, mode and corner |
| `make wire-rc`, `make grt-slack`, `make cell-mix` | Wire estimates against the extraction, and the cell mix of a database |
| `make scripts-fail` | Each own check on a bad input, which it must fail |

The tile's flow runs on twelve threads from its floorplan, the top on eight, then twelve, and its ECO on fourteen. `build/` may be a link to a folder elsewhere. The plan, interface, integration guide, verification and design review are in `doc/`, run records in `runs/`.
