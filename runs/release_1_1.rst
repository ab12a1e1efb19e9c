Release 1.1 run: the top's own flow with the held words and fitted wire RC
=========================================================================

``make tile-views`` and then ``make signoff SIGNOFF_RECORD=1`` ran in a clean clone with an empty build on 28 December 2026, the tile at commit 2e87a45 and the top from commit 20f568d on (the later commits change no input of the tile's stages, whose digests stayed equal).
The run did not reach the top's sign-off: the closing ECO stopped in detailed route, so release 1.1 is not cut, and release 1.0 stays the signed-off release.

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
=====================================  ==========  ==========

The detailed route took 51 minutes on twelve threads, against 29 in release 1.0's run, with the tile's sign-off and two helper sessions running beside it part of the time.

Tile
----

``signoff run signoff/sumcheck_tile.toml -j 4 --record``: **SIGNOFF PASS sumcheck_tile**, 27 checks, with the capture mode in.
The tile's layout is that of release 1.0 (setup +28.7 ps at SS, hold +6.0 ps at FF and +22.7 ps at SS, clock pin slew 24.3 ps, port register skew 10.0 ps).
Capture mode gives the shift mode's slacks at every corner.
Only the recorded exceptions (4 against 2) and timed endpoints (22,347 against 14,898) changed, both from the capture mode, and runs/signoff.csv holds them now.

Top, stage by stage
-------------------

==========================================  ===================  ===================
Figure                                      Release 1.0          This run
==========================================  ===================  ===================
Placed setup WNS at SS (make array-place-timing)  -62.2 ps       -66.8 ps
Tree stage after repair, setup / hold       -48.5 / +14.6 ps     +1.6 / +13.5 ps
Hold buffers of the tree stage              2,756                2,823
Global route, setup WNS after repair        -65.6 ps             +10.3 ps
Global route overflow                       0                    0
Global route wire length                    980,696 um           988,101 um
Detailed route violations                   0                    0
Routed and extracted, setup WNS / TNS       -86.6 / -10,622 ps   -18.9 / -51.5 ps
Routed, pins over their slew limit          34                   3
==========================================  ===================  ===================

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

So no ECO database, no top sign-off, flat timing, IR, views or timing reports exist from this run.
ECO_FULL_ROUTE=1, which routes every net again and routed clean in release 1.0, was not tried for lack of time.

CI
--

``make ci`` passed in a clean clone at commit a412a0f with an empty HOME (ci: pass), beside the run.
