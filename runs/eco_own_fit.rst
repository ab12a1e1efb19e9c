Closing ECO with the top's own wire fit, through the full sign-off
==================================================================

Release 1.1 (runs/release_1_1.rst) misses two of its margin targets at the top, setup (+9.1 ps against +10 ps) and signal slew (4.6% under the limit against 5%), and a second attempt after the release met both in the sign-off's timing checks only.
This file records the two runs that took that closing ECO through ``make signoff`` in full.
Both ran in the clean clone of the release run, pulled to the commit named, with its build kept: only the ECO stage's inputs had changed, so the tile's flow and the top's flow stages stood as the release run left them (tile at 2e87a45, top's stages from 20f568d to a412a0f, whose inputs equal these commits'), and the ECO, both sign-offs, the own checks, the views and the timing reports ran again.
Release 1.1's own ECO results were kept aside before the first run.

Run A: commit 78b0ff7
---------------------

``make signoff SIGNOFF_RECORD=1``, 28 December 2026, 20:06 to 22:45. The ECO stage estimates the nets that it changes with the wire RC fitted to the top's own extraction (flow/sumcheck_array/eco_wire_rc.tcl) and ends its repair passes at +14 ps of setup.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile sign-off (4 jobs, beside the ECO)     20:06       20:28
ECO repair                                 20:07       20:15
ECO route 1 (DRT-1231)                     20:15       20:44
ECO route 2 (DRT-1231)                     20:44       21:08
ECO route 3, 0 violations                  21:08       21:33
ECO final report and GDS                   21:33       21:40
top sign-off (14 jobs)                     21:40       22:02
own checks, views, timing reports          22:02       22:45
=========================================  ==========  ==========

- Repair: the restore passes read -2.1, +13.1, +13.9, +14.1 and +15.8 ps of setup, with hold at +4.1 ps in each, exactly as the trial on the same layout; 1,024 new, moved or resized cells, 2,122 changed nets and 11,324 nets of their cells routed again.
- Route: DRT-1231 on u_round_sum_tree.level1[116]/SI in the first route and on u_bank_ctrl_4.fetch[8]/SI in the second; the third route, with the wires of both flops' nets taken off, ended with 0 violations. The stage allowed three routes at 78b0ff7, the last of them without the wires of every routed net, so a third stop no longer ends the stage; that last route was not needed here.
- It ended with ``signoff: every level and script passed``: **SIGNOFF PASS** at both levels in func, shift and capture mode (tile 27 checks, top every applicable check).

==================================================  ===================  ===================
Figure (top, sign-off)                              Release 1.1          Run A
==================================================  ===================  ===================
Setup at SS, func                                   +9.1 ps              +11.4 ps
Hold, worst corner (FF)                             +8.8 ps              +5.0 ps (SS +14.4)
Clock pin slew at TT (limit 60 ps)                  51.3 ps              51.3 ps
Port register skew, clk at SS (limit 44.65 ps)      37.4 ps              34.7 ps
Worst pin against its slew limit                    305.2 of 320 ps      60.6 of 80 ps (tile input)
Standard-cell area                                  6,472.0 um2          6,475.1 um2
Standard cells / hold cells                         47,568 / 3,670       47,561 / 3,659
Buffers                                             11,851               11,855
Wire length                                         888,563 um           888,804 um
Power on the fold window                            235.468 mW           235.459 mW
==================================================  ===================  ===================

The worst setup path runs from u_bank_ctrl_2.fold_mode into tile 2's opnd_in_data[117].
The worst hold path at every corner ends at u_bank_ctrl_0.capture_data[13], from tile 0's opnd_out_data[13].

Flat timing (both netlists with their extractions, make own-checks): func setup +15.0 ps at SS, hold +6.4 ps at SS, and **hold +0.7 ps at FF in func, shift and capture**, under the +3 ps target, on the same path, u_tile_0 opnd_out_data[13] to u_bank_ctrl_0.capture_data[13].
Release 1.1's ECO had a delay cell in front of that register (HB4xp67); here the first repair pass removed five buffers on the path's setup side, the hold passes left the endpoint at +4.1 ps in the ECO's estimate (which times the tile by its view, with the flow's 16 ps hold uncertainty at the boundary), and no pass reached it. Flat timing reads the tile's own netlist and clock tree, which give this path 4.3 ps less hold than the view, so +5.0 ps at sign-off became +0.7 ps flat.
The next worst flat hold, +5.8 ps, is inside a tile.

Commit f289f95 adds a last step to the ECO's repair: every register that captures a tile output (u_bank_ctrl_*.capture_*, u_digest_out) with under 10 ps of hold in the ECO's estimate and at least 100 ps of setup gets an HB1xp67 delay cell in front of its D pin. On run A's routed top alone (ECO_REPAIR_ONLY=1) it placed one cell, in front of u_bank_ctrl_0.capture_data[13], which then read +38.4 ps of hold with +691 ps of setup.

Run B: commit f289f95
---------------------

``make signoff SIGNOFF_RECORD=1``, 29 December 2026, 03:40 to 05:53, with run A's ECO results kept aside first. Only the ECO stage's inputs had changed again (eco.tcl), so the stage, both sign-offs, the own checks, the views and the timing reports ran.
It ended with ``signoff: every level and script passed``: **SIGNOFF PASS** at both levels in func, shift and capture mode (tile 27 checks; top 29 checks, with frozen, antenna, rebuilt, faults and record not applicable).
runs/signoff.csv and runs/timing_summary.rst are this run's, and runs/eco_own_fit_signoff.txt holds both levels' verdict lines.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile sign-off (4 jobs, beside the ECO)     03:40       04:01
ECO repair                                 03:41       03:50
ECO route 1 (DRT-1231)                     03:50       04:17
ECO route 2, 0 violations                  04:17       04:44
ECO final report and GDS                   04:44       04:50
top sign-off (14 jobs)                     04:50       05:13
own checks, views, timing reports          05:13       05:53
=========================================  ==========  ==========

- Repair: the same restore passes as run A (-2.1, +13.1, +13.9, +14.1, +15.8 ps of setup, hold +4.1 ps in each); then the new step put boundary_hold_0 (HB1xp67) in front of u_bank_ctrl_0.capture_data[13], which it read at +38.4 ps. 1,025 new, moved or resized cells (54 changing flavour only), 2,124 changed nets and 11,323 nets of their cells routed again.
- Route: DRT-1231 on u_round_sum_tree.level1[116]/SI in the first route, as in run A; the second route, with that flop's two nets' wires taken off too, ended with 0 violations (27 minutes).
- The stage's fallback, a route without the wires of every net, was not needed in either run and has not been run.

==================================================  ===================  ===================  ===================
Figure (top)                                        Release 1.1          Run A                Run B
==================================================  ===================  ===================  ===================
Sign-off setup at SS, func (target +10 ps)          +9.1 ps              +11.4 ps             +13.7 ps
Sign-off hold at FF (target +3 ps)                  +8.8 ps              +5.0 ps              +5.8 ps
Sign-off hold at SS                                 +23.6 ps             +14.4 ps             +20.7 ps
Flat timing setup at SS, func                       +15.9 ps             +15.0 ps             +13.7 ps
Flat timing hold at FF, every mode                  +5.8 ps              **+0.7 ps**          +5.8 ps
Flat timing hold at SS                              +17.0 ps             +6.4 ps              +14.1 ps
Clock pin slew at TT (limit 60 ps)                  51.3 ps              51.3 ps              51.3 ps
Port register skew, clk at SS (limit 44.65 ps)      37.4 ps              34.7 ps              34.5 ps
Worst pin against its slew limit                    305.2 of 320 ps      60.6 of 80 ps        60.6 of 80 ps
Standard cells / area                               47,568 / 6,472.0     47,561 / 6,475.1     47,562 / 6,475.2
Buffers / hold cells (area)                         11,851 / 3,670       11,855 / 3,659       11,855 / 3,660
                                                    (374.2 um2)          (373.1 um2)          (373.1 um2)
Wire length                                         888,563 um           888,804 um           888,795 um
Power on the fold window                            235.468 mW           235.459 mW           235.463 mW
Static IR of the top (sign-off, limit 2%)           1.81%                1.81%                1.81%
==================================================  ===================  ===================  ===================

Release 1.1's hold at SS is that of its timing reports (runs/release_1_1.rst keeps only the worst corner's sign-off figure); the timing reports and sign-off read the same figure in run B.
Every margin target of the release is met at the top in run B, at sign-off and in flat timing, in every mode: setup at least +10 ps at SS, hold at least +3 ps at FF and SS, clock pin slew 14.5% under its limit, port register skew 22.7% under, and every signal pin's slew at least 24% under its limit (the worst, a tile input, at 60.6 of 80 ps).

- Sign-off's worst setup path: u_stream_load.word_valid[0] to u_bank_ctrl_4.write_data_q[64] (+13.7 ps at SS), the same path as flat timing's.
- Sign-off's worst hold: u_stream_load.port_data[18] to u_stream_load.word_data[18] at FF (+5.8 ps); at SS, tile 0's opnd_out_data[6] into u_bank_ctrl_0.capture_data[6] (+20.7 ps).
- Flat timing's worst hold at FF, +5.8 ps in func, shift and capture, is inside tile 7 (u_operand_stage.u_in_buffer.out_data[103] to g_lane[0].u_product_lane.b1[5]); the boundary register u_bank_ctrl_0.capture_data[13] is no longer among the worst paths.
- Sign-off's setup moved from run A's +11.4 ps (u_bank_ctrl_2.fold_mode into tile 2) to +13.7 ps with one delay cell more and the same repair otherwise: run B's route ended clean at its second attempt and run A's at its third, each with other wires taken off, and the routes differ from there on.
- ``make own-checks`` passed: xcheck, the operand bus check and proof (the tile's operand link proof included), flat timing in six sessions, IR per tile instance (worst 1.681% on u_tile_0's VDD; the top's own cells 2.164% on VDD and 2.115% on VSS, at 1.25 times the virus power, limit 3%), the targets and the scan shift of every chain. All 38 hand-off views were written and checked.

The picture runs/array_own_fit.png is drawn by ``$PYTHON_EXE scripts/layout_picture.py build/views_handoff/sumcheck_array/sumcheck_array.gds runs/array_own_fit.png --width 1200 --height 450 --hide 1,2,3,7,10,11,12,13,16,17,18,88,97,98,100,235,60,65,70,75,80,85,90,95`` from this run's hand-off GDS (M6 and above, fill and labels left out).

Release bars, bad inputs and CI after run B
-------------------------------------------

In the same clone, with run B's runs/signoff.csv in place, each on its own --out:

- ``signoff run signoff/sumcheck_tile.toml --release -j 3 --out build/release/sumcheck_tile``, 05:55 to 06:19: **SIGNOFF PASS sumcheck_tile**, 28 checks passed, the lock compared (3 of 3) and the record check comparing all 20 figures with runs/signoff.csv.
- ``signoff run signoff/sumcheck_array.toml --release -j 8 --out build/release/sumcheck_array``, 05:55 to 06:33: **SIGNOFF PASS sumcheck_array**, 30 checks passed, the lock compared (3 of 3) and the record check comparing all 22 figures; frozen, antenna, rebuilt and faults not applicable.
- ``make scripts-fail`` on run B's build, 05:55 to 06:04: ``BAD INPUT TEST PASS: every check failed on its bad input``, the tile's operand link proof on a tile whose result buffer is never reset included. In the working copy, whose build holds no routed database, the same target failed five of its cases for want of their inputs (timing reports, views, flat timing, IR per instance, the SLVT case), as it should.
- ``make ci`` through .ci/run in a fresh clone at commit 94d1ba9, which records this run, with an empty HOME and an environment holding only PATH, FLOW_HOME and PYTHON_EXE, 06:08 to 06:24: ``ci: pass`` in 16 minutes.

The ECO's third retry (``ECO_RETRY_ALL=1``) was then started on a copy of run B's saved ECO start, at 06:35 on fourteen threads, to see it route once.
It took the wires off all 39,322 routed nets and began the detailed route, which stood at 1,036 violations at 80% of its first iteration at 07:01.
The stop of that session ended it, so it gave no result, and the third retry stays untested.

Estimates against the extraction, split
---------------------------------------

``SIGNOFF_MODE=func make grt-slack`` (commit 786d1bb, which splits each endpoint's change of slack into the data path, the start's arrival and the capture clock) ran on release 1.1's global-routed and final top, first with the flow's wire RC (the fit to the tile) and then with ``GRT_SLACK_SETTINGS`` set to the fit to the top's own extraction (flow/sumcheck_array/eco_wire_rc.tcl):

==================================================  ==================  ==================
100 worst endpoints after extraction                Fit to the tile     Fit to the top
==================================================  ==================  ==================
Global route WNS                                    +10.3 ps            -1.3 ps
Final less global route slack, mean / worst         -20.4 / -55.7 ps    -17.9 / -40.7 ps
Endpoints with less slack after extraction          96                  97
Mean change of the data path                        +15.4 ps            +25.0 ps
Mean change of the start's arrival                  +2.4 ps             -19.3 ps
Mean change of the capture clock                    -1.6 ps             -11.2 ps
==================================================  ==================  ==================

Excerpts of the two logs:

::

   grt_slack: settings flow/sumcheck_array/wire_rc.tcl
   worst slack max 10.3       (global route)
   worst slack max -18.9      (final)
   grt_slack: final less global route slack: mean -20.4 ps, median -18.0 ps, std 13.3 ps, min -55.7 ps, max +4.9 ps
   grt_slack: mean change from global route: data path +15.4 ps, start arrival (launch clock and clock-to-output) +2.4 ps, capture clock -1.6 ps

   grt_slack: settings flow/sumcheck_array/eco_wire_rc.tcl
   worst slack max -1.3       (global route)
   worst slack max -18.9      (final)
   grt_slack: final less global route slack: mean -17.9 ps, median -17.4 ps, std 10.5 ps, min -40.7 ps, max +8.6 ps
   grt_slack: mean change from global route: data path +25.0 ps, start arrival (launch clock and clock-to-output) -19.3 ps, capture clock -11.2 ps

A positive change is a later arrival after extraction: a slower data path or a later start loses slack, and a capture clock that arrives earlier (negative) loses it too.

The top's own fit moves the mean by only 2.5 ps, and for the wrong reason: its lower average resistance makes the estimated data paths faster still, while its higher clock capacitance makes both clock edges later by 11 to 19 ps, which partly cancels.
The shortfall is in the data paths, and ``make wire-rc`` on the same databases names the nets.
Their resistance is estimated within a few percent, but their capacitance is short by 30% to 40% (net34408, 156 um: 24.7 fF at global route against 36.2 fF extracted; opnd_in_data[804]: 11.2 against 18.3 fF).
These are bus wires that run side by side over 60 to 160 um, from the stream unload's beat mux and the bank controllers' write data into tile 3's operand inputs, and coupling is 63% of the extracted capacitance of the top's long nets.
A per-layer average cannot express the neighbours of one net, so no wire RC setting brings these paths within 10 ps. The flow repairs to a setup margin of 10 ps at global route, which covers half of the difference, and the closing ECO, which times the unchanged nets on their extraction, the rest.
The correlation aim stays a listed miss with this cause.
