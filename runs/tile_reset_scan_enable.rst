Tile reset at the operand link, and scan_en in shift mode
==========================================================

Two faults needed a change of the tile's RTL and of both levels' constraints, to be laid out and signed off once.

Cause and fix
-------------

The tile registers rst_n and, in functional mode, resets every unit from that register, so it leaves reset one cycle after its pin.
The operand input's skid buffer drove its ready from its spare entry alone, which the reset clears, so opnd_in_ready was high all through a reset, and a setup beat offered in the first cycle after rst_n rose moved at the edge at which the register still cleared the buffer.
The jobs that followed ran without their setup.
Commit f670891 gives the skid buffer an enable, driven by the tile's reset register, so that it takes beats only in cycles whose edge the reset does not clear.
A combinational gate from rst_n would have covered the first cycle of a reset too, but it puts a path from rst_n to opnd_in_ready through the tile, which the tile's port budgets (450 ps in, 500 ps out of 893 ps) cannot carry; a beat that moves in the cycle in which rst_n falls is cleared with the job, as the Interface document states.

Sign-off timed scan_en in no mode: shift mode held it at 1 and functional and capture mode at 0.
The same commit leaves it free in shift mode at both levels, with the tester's budget of the other shift ports (3,000 ps at the top's pins and 4,000 ps at the tile's) and, at the top, a minimum of 200 ps, the figure to which the top's flow repairs its hold.
Into the top's hclk chains it is bounded at 5,000 ps, as rst_n is.

Checks before layout
--------------------

The tile bench's new reset-release test (commit c597a02) fails on the tile before the fix at one lane and at two (opnd_in_ready high in every reset cycle, wrong round 1 sums) and passes after it, with both seeds.
At commit f670891, ``signoff run signoff/sumcheck_array.toml --only bench`` passed its 15 items with lane_cycles_per_pair 10.184, as before, the tile's operand link proof passed (k-induction), and the tile's design check passed.
``make ci`` through .ci/run in a fresh clone at commit a6aaefd, with an empty HOME, passed in 19 minutes (21:24 to 21:43): the function checks of both levels with their mutants, and the early sign-off of both levels with the new shift constraints (sdc, constrained and exceptions pass).

Layout
------

``make signoff SIGNOFF_RECORD=1`` started at 21:02 in a clean clone at commit f670891 with an empty build; the clone was pulled to c597a02 (the bench) at 21:15 and to a6aaefd (documents) at 21:24, before anything read those files.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile, synthesis to final (12 threads)      21:02       21:32
tile ECO, three attempts, each stopped     21:32       22:13
tile ECO at bd7bf5d, 0 violations          01:07       01:30
tile views                                 01:30       01:34
tile sign-off (12 threads, own --out)      01:34       01:48
=========================================  ==========  ==========

The tile's own flow ended at -6.92 ps of setup at SS (TNS -49.4 ps) and +4.0 ps of hold, where releases 1.0 and 1.1 read +28.7 ps.
The worst path runs from u_round_sequencer.slot[0] into g_lane[0].u_product_lane.a0[19] through a BUFx10 that drives 90 loads, whose far end sees 83 ps of wire delay and a 256 ps edge.
It is not on the changed logic: the new enable moved the placement of the whole tile.
The tile's ECO, which repaired only slew, then stopped its route three times with DRT-1231, the third time on g_lane[0].u_product_lane.q0[22]/SE; the log of the first two was written over by the next attempt, so their pins are not known.
``make signoff`` ran the ECO again from each of its later steps and went on to the own checks and timing reports, which failed for want of databases; it was stopped at 22:01.

Commit bd7bf5d makes the tile's ECO repair setup (15 ps margin) and hold (4 ps) on the extracted parasitics after the slew repair, and route the whole tile again instead of the changed nets among kept wires.
Its repair read +15.3 ps of setup and +4.0 ps of hold in its estimate, after resizing six cells, and its route of every net ended with 0 violations in 16 minutes.
The final report of the ECO variant, on its own extraction, reads:

::

   worst slack max -2.22
   tns max -23.18
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[0].u_product_lane.u_multiplier.stage3_sum[23]$_DFF_P_
   Startpoint: u_round_sequencer.slot[0]$_SDFFE_PN0P_
   Endpoint: g_lane[0].u_product_lane.a0[18]$_DFFE_PP_     1.90   slack (MET)

The flow times scan_en at the core period with 450 ps of input delay, which sign-off does not (held at 0 in func mode, 10 ns in shift mode), so the functional worst path is the one at +1.9 ps, short of the +10 ps aim: the new routes of every net took the repair's 15 ps.

Tile sign-off
-------------

``signoff run signoff/sumcheck_tile.toml -j 12 --out build/signoff_check/sumcheck_tile`` in the same clone, at bd7bf5d with the new views, passed 26 checks and failed one, the record check, whose runs/signoff.csv still holds the tile that run B signed off:

::

   FAIL  record       18 of 20 items passed, 0 s
           fail setup_slack_ns: 0.001898, recorded as 0.028725 (within 0.0179)
           fail timed_endpoints: 25903, recorded as 22347 (within 447)
   SIGNOFF FAIL sumcheck_tile (not signed off): 26 passed; failed: record; ...

==================================================  ===================  ===================
Figure (tile, sign-off)                             Run B, f289f95       bd7bf5d
==================================================  ===================  ===================
Setup at SS, func                                   +28.7 ps             +1.9 ps
Hold, worst corner (FF)                             +6.0 ps              +5.0 ps
Setup, shift mode at SS                             not timed (scan_en)  +5,561 ps
Timed endpoints                                     22,347               25,903
Cell area                                           3,734 um2            3,751 um2
Power, fold window                                  15.66 mW             15.50 mW
lane_cycles_per_pair                                10.184               10.184
==================================================  ===================  ===================

The timed endpoints grow by the scan enable pins, which shift mode now times.
Every other check passed, the tile bench with the reset-release test, the mutants, gate-level simulation, equivalence, LVS, DRC, IR and every mode's slack among them.
The tile's setup is +1.9 ps against the +10 ps aim, which is missed.
This is not SIGNOFF PASS: with ``--record`` the record check would take the new figures, but the level above was not run, so runs/signoff.csv was left as it stands.

Both levels at commits a076906 and bc1ad50
------------------------------------------

``make signoff SIGNOFF_RECORD=1`` started at 02:02 in a fresh clone at commit a076906 with an empty build (12 threads for the tile's stages, 12 then 14 for the top's, as the Makefile pins them).
The tile's stages repeated the figures above exactly: its own flow ended at -6.92 ps (TNS -49.37 ps), and its ECO at +1.9 ps.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile, synthesis to final                   02:02       02:29
tile ECO                                   02:29       02:46
tile views                                 02:46       02:54
tile sign-off (4 threads), PASS            02:54       03:12
top, synthesis to global route             02:54       03:44
top, detailed route and final              03:44       04:25
top ECO, repair and first route            04:25       04:54
top ECO, route again after DRT-1231        04:54       05:19
top sign-off, stopped after crossings      05:19       05:31
=========================================  ==========  ==========

The top's flow read +9.7 ps of setup at global route and -25.3 ps after its detailed route, where release 1.1's read +10.3 and -18.9 ps.
The closing ECO's repair passes ended at +8.4 ps of setup and +12.4 ps of hold in their estimate, with no boundary delay cell, and changed 1,284 cells and 2,691 nets.
Its route stopped with DRT-1231 on u_digest_in.data_out[67]/SI, a pin whose wires the ECO had not changed, and the first retry routed the three nets of that cell's pins again: 0 violations.
The ECO's final report reads +10.00 ps of setup at SS with no negative endpoint.

The top's sign-off failed its crossing check in shift mode, with 426 paths from rst_n and hresetn that no entry listed.
Shift mode now leaves scan_en free, so the check traces the flops' functional inputs there, where the reset bypass takes both pins past the synchronizers, as in capture mode.
Commit bc1ad50 gives the bypass entry shift mode too and the synchronizer entries functional mode only; ``signoff run --only crossings`` with it on this run's layout passed.
The run was stopped at 05:31 and resumed at 05:32 in the same clone, pulled to bc1ad50. No stage's inputs had changed, so ``make signoff SIGNOFF_RECORD=1`` redid only the sign-off of both levels and the steps after it.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile sign-off, PASS                        05:32       05:52
top sign-off, FAIL (clocks)                05:52       06:20
own checks, views, timing reports          06:20       06:55
=========================================  ==========  ==========

::

   SIGNOFF PASS sumcheck_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  clocks       21 of 24 items passed, 718 s
           fail port_skew/func/SS/clk: 0.11863 ns (at most 0.04465), u_round_sum_tree.level1[5]$_DFF_P_/CLK at 0.5778, mean 0.4592; 1 of 1043 port registers over
           fail port_skew/func/TT/clk: 0.11096 ns (at most 0.04465), ...
           fail port_skew/func/FF/clk: 0.10727 ns (at most 0.04465), ...
   SIGNOFF FAIL sumcheck_array (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top passed every other check: crossings, slack in func, shift and capture mode, hold, electrical, DRC, LVS, IR, the bench and the mutants among them.
``lock`` is not applicable because the clone has no lock beside it.

The one register over the port-skew limit is u_round_sum_tree.level1[5], which sign-off counts among the clk port registers.
Its clock arrives 118.6 ps after the mean at SS because its leaf buffer, clkbuf_leaf_5_clk, gets a 222 ps edge (257 ps on the late path) and 66 to 84 ps of wire delay from clkbuf_5_9_0_clk, whose net (33 fF and 4.5 kOhm in the sign-off extraction) reaches that leaf 60 um away (next section).
The base flow left it so: the ECO read 576.3 ps on this register before its first change.
The ECO moves a late port register only to a leaf within 80 um whose registers arrive within 10 ps of the mean and which has room, and it found none here, so it logged the register and went on ("has no leaf near it").
The next section gives the ECO's fix and its run.

The own checks, hand-off views and timing reports then passed ("OWN CHECKS PASS"), and make signoff ended at 06:55 with "signoff: failed: array".
Flat timing read +1.4 ps of setup at SS and +3.0 ps of hold at FF in func mode (hold +3.0 ps in shift and capture mode too), short of the +10 ps setup aim; the IR check per tile instance read at most 1.77% at 1.25 times the virus power (limit 3%); the targets check, the scan shift simulation of both levels, the operand bus check and proof, four-state simulation and the hand-off checks passed.

The picture runs/array_reset_fix.png is drawn by ``$PYTHON_EXE scripts/layout_picture.py build/views_handoff/sumcheck_array/sumcheck_array.gds runs/array_reset_fix.png --width 1200 --height 450 --hide 1,2,3,7,10,11,12,13,16,17,18,88,97,98,100,235,60,65,70,75,80,85,90,95`` from this run's hand-off GDS (M6 and above, fill and labels left out).

==================================================  ===================  ===================
Figure (top, sign-off)                              Run B, f289f95       bc1ad50, not passed
==================================================  ===================  ===================
Setup at SS, func                                   +13.7 ps             +10.0 ps
Hold, worst corner (FF)                             +5.8 ps              +6.0 ps
Port skew, clk                                      34.5 ps              118.6 ps (limit 44.65)
Timed endpoints                                     55,927               62,224
Cell area                                           6,475 um2            6,503 um2
Wire length                                         888,795 um           892,047 um
Power, fold window                                  235.5 mW             234.7 mW
lane_cycles_per_pair                                10.184               10.184
==================================================  ===================  ===================

``SIGNOFF_RECORD=1`` wrote both levels' figures into runs/signoff.csv.
The tile's rows were committed from this run; the top's, which did not pass, were not.

``.ci/run`` in a fresh clone at commit 42fa95a (these records), with an empty HOME and a bare environment, passed in 19 minutes (07:06 to 07:25): "ci: pass".

Both levels at commit 82f2db8
-----------------------------

The record above found that the top's flow hangs two leaves of the bank-2 corner, clkbuf_leaf_5_clk and clkbuf_leaf_68_clk at about (191, 80) um, and the dummy load clkload7 on clkbuf_5_9_0_clk at (133, 68) um, 60 um away; the same net's four other leaves lie within 20 um of it.
Those three loads get a 240 to 255 ps edge and arrive 65 ps after the near ones, and the 38 registers of the two leaves 120 ps after the mean; the leaves near them arrive either as late or about 30 ps early.
Commit 82f2db8 lets the closing ECO move a port register that is beyond the limit itself, and has no leaf within 10 ps of the mean in reach, to the nearest leaf with room within 80 um at which its own arrival, timed after the move, lies within 80% of the limit of the mean; it moves registers only to leaves under their own clock source through buffers.
On this layout it moved u_round_sum_tree.level1[5] to clknet_leaf_69_clk, 10.2 um away, where the ECO's estimate reads 427.8 ps, 29.5 ps before the mean; the other 37 late registers are no port registers and stay on their leaves.

``make --no-print-directory -k -j 2 tile-views array-final`` ran in a fresh clone at commit d0a63d2 with an empty build from 14:22, and ``make signoff SIGNOFF_RECORD=1`` in the same clone, pulled to commit 82f2db8, from 17:04.
Between the two commits only the ECO script and documents changed, so the second command ran the top's closing ECO and everything after it, and took the stages before from the first.
The top's routed database of the flow (6_final.def) is byte for byte that of the run at a076906 above, and the tile's figures repeat it.

=========================================  ==========  ==========
Part                                       Start       End
=========================================  ==========  ==========
tile, synthesis to final                   14:22       14:50
tile ECO                                   14:50       15:07
tile views                                 15:07       15:16
top, synthesis to global route             15:16       15:56
top, detailed route and final              15:56       16:33
tile sign-off (4 threads), PASS            17:04       17:23
top ECO, repair and route (14 threads)     17:04       17:49
top sign-off (14 threads), PASS            17:49       18:12
own checks, views, timing reports          18:12       18:48
=========================================  ==========  ==========

The ECO's repair passes ended as in the run above, at +8.4 ps of setup and +12.4 ps of hold in their estimate, and changed 1,283 cells and 2,687 nets; its route ended with 0 violations at the first attempt (17:11 to 17:44).

::

   SIGNOFF PASS sumcheck_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  clocks       24 of 24 items passed, 594 s
           port_skew/func/SS/clk: 0.03995 ns (at most 0.04465), u_bank_ctrl_0.write_data_q[0]$_DFFE_PP_/CLK at 0.499, mean 0.459; 0 of 1043 port registers over
   SIGNOFF PASS sumcheck_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every level and script passed

The own checks, hand-off views and timing reports passed ("OWN CHECKS PASS").
Flat timing read +1.4 ps of setup at SS and +1.3 ps of hold at FF in func mode (+1.3 ps in shift and capture mode too), short of the +10 ps setup and +3 ps hold aims; the IR check per tile instance read at most 1.769% at 1.25 times the virus power (limit 3%).

==================================================  ===================  ===================  ===================
Figure (top, sign-off)                              Run B, f289f95       bc1ad50, not passed  82f2db8, PASS
==================================================  ===================  ===================  ===================
Setup at SS, func                                   +13.7 ps             +10.0 ps             +12.4 ps
Hold, worst corner (FF)                             +5.8 ps              +6.0 ps              +4.2 ps
Port skew, clk, SS                                  34.5 ps              118.6 ps             39.95 ps (limit 44.65)
Worst signal slew at SS (limit 80 ps)               not read             not read             59.4 ps
Timed endpoints                                     55,927               62,224               62,224
Cell area                                           6,475 um2            6,503 um2            6,503 um2
Wire length                                         888,795 um           892,047 um           892,052 um
Power, fold window                                  235.5 mW             234.7 mW             234.7 mW
lane_cycles_per_pair                                10.184               10.184               10.184
==================================================  ===================  ===================  ===================

The latest port register is now u_bank_ctrl_0.write_data_q[0], 40 ps after the mean, which the ECO leaves, since it is under the limit and no leaf near the mean is in reach; the port skew keeps 4.7 ps, 10.5% of the limit.
``SIGNOFF_RECORD=1`` wrote both levels' figures into runs/signoff.csv, and make timing-reports wrote runs/timing_summary.rst; both are committed from this run.
The picture runs/array_reset_fix.png is drawn from this run's hand-off GDS by the command above.
``.ci/run`` in a fresh clone at commit bdc2896 (these records), with an empty HOME and a bare environment, passed in 10 minutes (19:12 to 19:22): "ci: pass".

What is open
------------

The tile's setup is +1.9 ps against the +10 ps aim, and the top's flat timing +1.4 ps of setup and +1.3 ps of hold against the +10 and +3 ps aims.
The port skew at clk keeps 4.7 ps to its limit; u_bank_ctrl_0's write-data registers sit 40 ps after the mean with no leaf near the mean in reach.
