Release 1.1 run: the top's own flow with the held words and fitted wire RC
==========================================================================

``make tile-views`` and then ``make signoff SIGNOFF_RECORD=1`` ran in a clean clone with an empty build on 28 December 2026, the tile at commit 2e87a45 and the top from commit 20f568d to a412a0f (the later commits change no input of the tile's stages, whose digests stayed equal).
That run stopped in the top's closing ECO, whose detailed route ended with DRT-1231.
Commit 91d8d0c then made the ECO stage route again without the wires of the cells that the router names, and ``make signoff SIGNOFF_RECORD=1`` was started again in the same clone, pulled to 91d8d0c, with its build kept, as a stopped run resumes: only the ECO stage's digest had changed, so the tile's and the top's flow stages stood, and the ECO, both sign-offs, the own checks, the views and the timing reports ran.
It ended with ``signoff: every level and script passed``: **SIGNOFF PASS** at both levels, in func, shift and capture mode.
Release 1.1 is cut from this run.

Timeline
--------

=====================================  ==========  ==========
Part                                   Start       End
=====================================  ==========  ==========
tile, synthesis to final (12 threads)  06:47       07:18
tile, ECO and views                    07:18       07:42
top, synthesis and floorplan           07:43       07:45
top, global placement and placement    07:45       08:01
top, clock tree                        08:06       08:14
top, global route with repair          08:14       08:30
top, detailed route                    08:32       09:23
top, final report                      09:23       09:32
top, closing ECO, first version        09:32       09:46 (stopped)
top, closing ECO, second version       11:23       12:04 (DRT-1231)
resumed at 91d8d0c: tile sign-off      14:56       15:18
top, closing ECO: repair               14:57       15:02
top, closing ECO: first route          15:02       15:34 (DRT-1231)
top, closing ECO: route again          15:34       16:05
top, ECO's final report and GDS        16:05       16:12
top sign-off (14 threads)              16:12       16:38
own checks, views, timing reports      16:38       17:23
=====================================  ==========  ==========

Counted as one run from an empty build, without the stopped ECO attempts, the parts add up to about 5 h 10 min on this host (tile 55 min, top flow 1 h 49 min, ECO 1 h 15 min, top sign-off 26 min, own checks and views 45 min), against the aim of about three and a half hours: the top's detailed route (51 min, 29 in release 1.0's run) and the ECO's second route are most of the difference.

The detailed route took 51 minutes on twelve threads, against 29 in release 1.0's run, with the tile's sign-off and other sessions running beside it part of the time.

Tile
----

``signoff run signoff/sumcheck_tile.toml -j 4 --record``: **SIGNOFF PASS sumcheck_tile**, 27 checks, with the capture mode in.
The tile's layout is that of release 1.0 (setup +28.7 ps at SS, hold +6.0 ps at FF and +22.7 ps at SS, clock pin slew 24.3 ps, port register skew 10.0 ps).
Capture mode gives the shift mode's slacks at every corner.
Only the recorded exceptions (4 against 2) and timed endpoints (22,347 against 14,898) changed, both from the capture mode, and runs/signoff.csv holds them now.

Top, stage by stage
-------------------

==================================================  ===================  ===================
Figure                                              Release 1.0          This run
==================================================  ===================  ===================
Placed setup WNS at SS (make array-place-timing)    -62.2 ps             -66.8 ps
Tree stage after repair, setup / hold               -48.5 / +14.6 ps     +1.6 / +13.5 ps
Hold buffers of the tree stage                      2,756                2,823
Global route, setup WNS after repair                -65.6 ps             +10.3 ps
Global route overflow                               0                    0
Global route wire length                            980,696 um           988,101 um
Detailed route violations                           0                    0
Routed and extracted, setup WNS / TNS               -86.6 / -10,622 ps   -18.9 / -51.5 ps
Routed, pins over their slew limit                  34                   3
==================================================  ===================  ===================

The placed figure misses the aim of -45 ps. Its worst path runs from bank 0's SRAM read data through an OA22x2 that drives 24 fF at a 189 ps edge into u_stream_unload.beat_data[53]; the fitted wire RC times it more slowly than the kit's figures did, and the tree stage's repair mends it.
The held operand words no longer appear among the worst paths.

Estimates against the extraction
--------------------------------

``SIGNOFF_MODE=func make grt-slack`` on the top (scan held as sign-off holds it):

::

   worst slack max 10.3      (global route)
   worst slack max -18.9     (final, 6_final.spef)
   grt_slack: final less global route slack: mean -20.4 ps, median -18.0 ps, std 13.3 ps, min -55.7 ps, max +4.9 ps
   grt_slack: 96 of 100 endpoints have less slack after extraction than at global route

The aim of agreement within 10 ps is missed.
The worst differences are tile 3's operand inputs (-45 to -56 ps) and the stream unload and round-sum paths (-20 to -36 ps).
``make wire-rc`` on the top's own databases shows why: the fit to the tile's nets gives the top's long nets too little capacitance (M5 0.142 against 0.183 fF/um extracted, M4 0.184 against 0.198, M7 0.176 against 0.193), and the placement average too much resistance and too little capacitance (56.1 ohm/um and 0.180 fF/um against 29.8 and 0.209).
The top's wires run longer beside one another in the channels than the tile's, so coupling is a larger share.
A fit to the top's own extraction is the next step; it was not run through the flow in this session.

Closing ECO
-----------

The first version of the single ECO stage moved the late port registers one level up the tree behind a BUFx12f, as release 1.0's second round did.
Here the level above was a trunk net that drives leaf buffers: the moved registers came out later (508 to 585 ps), and the halfway slew step then put BUFx4f cells into that trunk and into clknet_5_9_0_clk, after which setup read -12.8 ps. The run was stopped.
The second version moves a late register to the nearest leaf near the mean arrival and leaves clock nets out of the slew step.
Its repair, read against the extraction, gave setup +13.1 ps and hold +11.9 ps, with the port registers from 436.9 to 552.4 ps against a mean of 473.1 ps in a test session (u_stream_load.word_data[17], 80.6 ps after the mean, found no leaf within 40 um then).
Its detailed route of 2,382 changed nets and 13,248 nets of their cells then stopped with the trap that release 1.0 met:

::

   [ERROR DRT-1231] Pin u_bank_ctrl_6.write_data_q\[13\]$_DFFE_PP_/SI does not have access point

ECO_FULL_ROUTE=1, which routes every net again, was not tried.
Instead the stage now takes the pins that the router names from its log, reads the database saved at the start of the route (eco_route_start.odb) again, takes the wires off every net of those pins' cells, keeping their guides, and routes once more, twice at most (flow/sumcheck_array/eco_route.tcl, level.mk).

The resumed run at 91d8d0c repeated the repair exactly (restore passes -1.4 and +13.1 ps of setup, +11.9 ps of hold; 1,147 new, moved or resized cells, 169 of them changing flavour only; 2,382 changed nets and 13,248 nets of their cells routed again).
Its first route stopped with DRT-1231 on the same pin in the same pass.
The second route, with the wires of that flop's three nets (D, SI, QN) taken off too, ended with 0 violations in 30 minutes, and the final report read +9.12 ps of setup at SS with no TNS.

Top sign-off
------------

``signoff run signoff/sumcheck_array.toml -j 14 --record``: **SIGNOFF PASS sumcheck_array**, 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable), drc taking 1,554 s.
The verdict lines of both levels are in runs/release_1_1_signoff.txt, and both levels' figures in runs/signoff.csv.

===========================================  ===================  ===================
Figure                                       Release 1.0          Release 1.1
===========================================  ===================  ===================
Setup at SS, func (worst mode)               +2.5 ps              +9.1 ps
Setup at SS, shift and capture               shift only           +399.4 ps
Hold, worst over modes and corners           +0.6 ps              +8.8 ps (FF)
Clock pin slew at TT (limit 60 ps)           n/a                  51.3 ps
Port register skew, clk at SS (44.65 ps)     n/a                  37.4 ps
Worst signal slew (limit 320 ps)             n/a                  305.2 ps, _59249_/B1 at SS
Standard-cell area                           6,539.4 um2          6,472.0 um2
Wire length                                  878,213 um           888,563 um
Power on the fold window                     235.605 mW           235.468 mW
Static IR of the top (signoff)               n/a                  1.81%
Timed endpoints / exceptions                 37,285 / 17          55,927 / 27
===========================================  ===================  ===================

The worst setup path runs from u_bank_ctrl_3.eval_mode through a BUFx6f that drives 62 loads (54 fF) into tile 3's opnd_in_data[83] (+9.1 ps); the ECO's repair read +13.1 ps on it before its route, with the changed nets estimated by the tile's wire fit, and the route took 4 ps.
The worst signal slew, 305.2 ps against 320 ps, is 4.6% under the limit: the ECO splits pins above 85% of the limit in its own estimate, and this one was under that before its route.
Both miss the release's margin targets (setup +10 ps, 5% under the slew limit) and are listed in tb/pending.

``make cell-mix`` on the top's databases (release 1.0's final database was not kept on this machine, so only its recorded area stands beside them):

=====================  ===========================  ===========================
Class                  Flow's routed top (base)     After the closing ECO
=====================  ===========================  ===========================
logic                  29,050 cells, 4,737.5 um2    29,050 cells, 4,737.6 um2
buffers                11,733 cells, 1,198.6 um2    11,851 cells, 1,216.4 um2
of them clock buffers  391                          406
inverters              2,997 cells, 143.8 um2       2,997 cells, 143.8 um2
hold cells (HB*)       2,830 cells, 288.5 um2       3,670 cells, 374.2 um2
all standard cells     46,610 cells, 6,368.5 um2    47,568 cells, 6,472.0 um2
=====================  ===========================  ===========================

Own checks and views
--------------------

``make own-checks`` passed: xcheck, the operand bus check over the eleven runs and its proof (every task, words_cover 385 s), flat timing in six sessions, IR per tile instance, the targets and the scan shift of every chain.
Flat timing, both netlists with their extractions: func setup +15.9 ps at SS, hold +17.0 ps at SS and +5.8 ps at FF; shift and capture setup +399.4 ps at SS, hold +5.8 ps at FF.
IR per tile instance at 1.25 times the virus power: worst 1.681% on u_tile_0's VDD (release 1.0: 1.677%), the top's own grid 2.16% VDD and 2.12% VSS; every instance within 3%. The maps of this run were not committed; runs/ir_vdd.png and runs/ir_vss.png stay release 1.0's.
All 38 hand-off views were written and checked (build/views_handoff/README.txt), and the timing reports of 27 sessions, summarised in runs/timing_summary.rst.

Second attempt at the top's margins
-----------------------------------

After the run, the closing ECO was run again on the same routed top (the base variant of this run, copied to a build of its own) at commit 8433c00, with two changes aimed at the causes above: the changed nets are estimated with wire RC fitted to the top's own extraction (``make wire-rc WIRE_RC_LEVEL=sumcheck_array`` on this run's base databases, written to flow/sumcheck_array/eco_wire_rc.tcl: M5 0.183 fF/um, signal average 29.8 ohm/um and 0.209 fF/um), and the repair passes end at +14 ps of setup in place of +10 ps, for the 4 ps that the route took.
It ran on eight threads, not the stage's fourteen, beside the records of this run, 16:50 to 19:18.

- Repair: passes read -2.1, +13.1, +13.9, +14.1 and +15.8 ps of setup, hold staying at +4.1 ps with the flow's 16 ps hold uncertainty at the tile boundary; 1,024 new, moved or resized cells and 2,122 changed nets.
- Route: DRT-1231 on u_round_sum_tree.level1[116]/SI in the first route and on u_bank_ctrl_4.fetch[8]/SI in the second; the third, the last that the stage allows, ended with 0 violations (50 minutes a route on eight threads).
- Final report: setup +11.37 ps, no TNS, worst slew 19.4 ps under its limit.
- ``signoff run signoff/sumcheck_array.toml --only parasitics,slack,electrical,clocks -j 12`` with its own --out: the four checks pass (SIGNOFF PARTIAL, not signed off), setup +11.4 ps at SS, hold +5.0 ps at FF and +14.4 ps at SS, clock pin slew 51.3 ps, port register skew 34.7 ps at SS, and the worst pin against its slew limit is a tile input at 60.6 of 80 ps, so every signal slew is at least 5% under its limit.
- ``make cell-mix``: 47,561 standard cells, 6,475.1 um2, of them 3,659 hold cells (373.1 um2).

So this attempt meets the setup and slew margins that the release misses, with hold at +5.0 ps against +8.8 ps.
It was not taken through the full sign-off, flat timing, the own checks or the views, and the release is not cut from it; the branch after release 1.1 carries it, and tb/pending keeps the release's figures.
That the stage needed all three of its routes is a weakness: each DRT-1231 costs a whole route, and a third stop would end the stage.

Release bars
------------

``signoff run --release`` then ran on each level in the same clone, with the run's runs/signoff.csv in place and its own --out, beside the last records of this file:

- ``signoff run signoff/sumcheck_tile.toml --release -j 3 --out build/release/sumcheck_tile``, 18:00 to 18:31: **SIGNOFF PASS sumcheck_tile**, 28 checks passed, the lock compared (3 of 3) and the record check comparing all 20 figures with runs/signoff.csv.
- ``signoff run signoff/sumcheck_array.toml --release -j 8 --out build/release/sumcheck_array``, 18:00 to 18:52: **SIGNOFF PASS sumcheck_array**, 30 checks passed, the lock compared (3 of 3) and the record check comparing all 22 figures; frozen, antenna, rebuilt and faults not applicable.

Release 1.1 is tagged on the commit that records this run.

CI
--

``make ci`` passed (ci: pass) through .ci/run in a fresh clone at commit ed8f1a2, after the second attempt's commits, in the same environment, from 19:36 to 19:48.
It passed before that at commit 19bcec7, run with an empty HOME and an environment holding only PATH, FLOW_HOME and PYTHON_EXE, from 18:30 to 18:50 beside the release bars and a flow session.

``make ci`` passed in a clean clone at commit a412a0f with an empty HOME (ci: pass), beside the first run.
