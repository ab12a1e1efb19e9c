make signoff from an empty build
================================

``make signoff`` ran at commit fb29170 in a new checkout with an empty ``build/``, so that every
result of both levels was made again from the committed files: the tile from synthesis through its
ECO, its views and its sign-off, and the top from synthesis through its flow and its closing ECO.
The top's stages from global placement on ran on twelve threads and its closing ECO on fourteen
(the thread counts are pinned in the Makefile); the tile ran on four.
The configuration and scripts that the run reads are those of commit d45fdd0; the three later
commits change only the Makefile's thread counts, the order of the run's last part and an option
to record the figures.

Timeline
--------

=====================================  ==========  ==========
Part                                   Start       End
=====================================  ==========  ==========
tile, synthesis to final               01:12       02:18
tile, ECO                              02:18       02:55
tile, views at three corners           02:55       03:02
tile, sign-off (beside the top)        03:14       03:33
top, synthesis and floorplan           03:02       03:06
top, global placement                  03:14       03:32
top, placement                         03:32       03:35
top, clock tree                        03:35       03:44
top, global route with repair          03:44       04:15
top, detailed route                    04:15       05:05
top, final report and GDS              05:05       05:14
top, closing ECO                       05:14       06:02
top, ECO's final report and GDS        06:02       06:10
top, sign-off                          06:10       06:40
own scripts, views, timing reports     06:40       07:07 (stopped)
=====================================  ==========  ==========

The times are UTC on 27 December 2026, read from the stamps and logs of the run.
The run was first started at 01:12 with the top on eight threads and was stopped at 03:13 during
the top's global placement, once the timeline showed that it would not fit the session; it was
started again with the thread counts above, and the stages that had finished were not run again,
since their inputs had not changed.

Tile
----

The tile's sign-off gave SIGNOFF PASS, 28 checks, with the same figures as its record in
runs/signoff.csv (the record check passed on all 20 figures): setup +28.7 ps at SS, hold +6.0 ps
at FF, 0.339% IR drop, 15.66 mW, 26,856 cells after synthesis, 60.1% utilization, no router or
DRC violation.

Top before the ECO
------------------

The top's flow repeated the run of runs/array_reflow.rst exactly, although its later stages ran on
twelve threads where that run had eight: -62.2 ps of setup after detailed placement, +14.6 ps of
hold after global route, a detailed route with no violation after six passes (889,517 um of wire),
and a final report of -86.62 ps setup WNS and -10,621.76 ps TNS at SS.
The closing ECO read the same database and found the same 13 groups of early port registers.

Closing ECO
-----------

The closing ECO (make array-eco-close, flow/sumcheck_array/eco_close.tcl) ran for the first time to
its end:

- 13 clock buffers ahead of the unload port's earliest leaves moved their 1,023 clk port registers
  to 465.1 to 531.7 ps at SS (mean 486.0 ps), by the ECO's own measure;
- repair_design buffered 137 slow nets (136 buffers), repair_timing removed 8 buffers, inserted 11,
  resized 199 cells and inserted 77 hold buffers, and a second repair_design mended 22 slew misses
  with 5 buffers; on the extracted parasitics with placement estimates for the changed nets the
  session read +0.2 ps of setup and +10.2 ps of hold;
- 1,270 cells were new, moved or resized and 2,648 nets changed; global route gave each a guide,
  and detailed route then routed those and the 48,702 other signal nets again along their guides
  on fourteen threads in 42 minutes, with no violation after its last pass.

The flow's final report of the ECO's database (6_finish.rpt of the eco_close variant) reads
-46.83 ps of setup WNS and -7,041 ps of TNS at SS, but its worst path starts at scan_en, which the
flow's report still times and sign-off holds constant.
It also lists 21 pins over their slew limit: 20 of tile 4's digest inputs, at 100.6 to 243.5 ps
against the 80 ps of the tile's views, and one cell input at 0.323 ns against 0.32 ns.
Before the ECO the same pins read 90 to 213 ps on the base's routed parasitics (the ECO's first
report), and after the session's repairs only one pin was over its limit under placement estimates
(place24079/A, 0.337 ns); routed again, the digest inputs are slower than before.
Their drivers are BUFx2 wire buffers in the 8 um channel under the tile's west edge, about 3 um
from the tile's corner, so the nets run up the channel to the pins; why the routes there are longer
than the estimates was not read in this session.

Sign-off of the top
-------------------

``signoff run signoff/sumcheck_array.toml -j 14`` ran on the closing ECO's database and ended in
SIGNOFF OPEN: 26 checks pass, and slack, electrical, clocks and record fail, each with a row in
signoff/pending (excerpt in runs/signoff_clean.txt).

==================================  ===========================  ============================
Figure                              Flow as it leaves the top    After the closing ECO
                                    (runs/array_reflow.rst)      (this run)
==================================  ===========================  ============================
Setup at SS, func                   -86.6 ps, 221 endpoints,     -25.4 ps, 46 endpoints,
                                    TNS -4.519 ns                TNS -0.382 ns
Setup at TT and FF, func            met                          +142.6 ps, +222.2 ps
Hold, func, SS / TT / FF            +8.3 / not listed / +4.2 ps  +33.8 / +22.7 / +13.0 ps
Hold, shift, SS / TT / FF           +0.5 / missed / -3.9 ps      +20.0 / +16.0 / +10.7 ps
Pins over their slew limit at SS    34 (0.472 ns worst),         21: 20 of tile 4's digest
                                    digest inputs to 0.213 ns    inputs to 0.2435 ns, one cell
                                                                 input at 0.323 ns
Port register skew at SS            45.3 ps, 12 registers over   45.2 ps, 1 register over
Clock pin slew                      45.3 ps                      43.2 ps
IR drop, worst rail                 1.752%                       1.753% (12.3 mV)
Power, fold window                  235.5 mW                     235.7 mW
Cell area                           6,389 um2                    6,513 um2
DRC, LVS                            pass                         pass
==================================  ===========================  ============================

The failing setup endpoints are three paths at SS:

- from ``u_bank_ctrl_0.current_bank`` to ``u_stream_unload.beat_data[17]`` (-25.4 ps): the
  capture register's clock arrives at 410 ps against the launch's 507 ps, and the data crosses
  three long wires (126, 103 and 98 ps at an AND2, a BUFx16f and an OA22);
- from ``u_stream_load.word_rank[2]`` to bank controller 0's write data registers (-24.4 ps);
- from ``u_command_crossing.point[147]`` to ``opnd_in_data[23]`` of tiles 6 and 7 (-21.3 ps), the
  operand bus data path that the ECO had buffered.

The one port register over the skew limit is late, not early: ``u_bank_ctrl_7.write_data_q[2]``
at 511.8 ps against the ports' mean of 466.7 ps by sign-off's measure.
The ECO had aimed its clock buffers at its own mean of the clk port registers (486.0 ps), which is
19 ps above the mean that sign-off takes over its 1,043 port registers, so the fix overshot on the
late side.

Flat timing
-----------

make flat-timing, inside the run's own checks, timed both levels' routed netlists together with
the sign-off's parasitics of each:

===========================  =========================  ======================
Session                      Setup WNS (ps)             Hold WNS (ps)
===========================  =========================  ======================
func, SS                     -25.4 (TNS -359.9)         +22.5
func, FF                     +208.3                     +5.8
shift, SS                    +373.8                     +20.0
shift, FF                    +621.2                     +5.8
===========================  =========================  ======================

The flat setup miss equals the top's sign-off figure, and hold is met in every session, across
the tile boundary too.

The run's last part
-------------------

After the top's sign-off, the own scripts, the hand-off views and the timing reports ran side by
side.

- make own-checks: strip-liberty, xcheck, operand-bus-check (11 runs), operand-bus-proof (PDR and
  k-induction), ir-instances, check-targets and scan-shift passed; flat-timing failed on the setup
  miss above (OWN CHECKS FAIL: flat-timing).
- make timing-reports wrote its 18 sessions in 1,011 s and runs/timing_summary.rst from them.
- make ir-instances: worst VDD drop 1.676% in u_tile_0 and VSS 1.369% in u_tile_7 at 1.25 times
  the virus power, against 3% (runs/ir_instances.rst, with the maps of this run).
- make views had written the tile's views and the top's Liberty and abstract at three corners
  and was writing the top's constraints when the run was stopped at 07:07, at the end of the
  session, so ``make signoff`` did not finish and its views are incomplete.
