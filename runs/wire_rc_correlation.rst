Wire parasitics: estimates against extraction
=============================================

The tile's wires were timed three ways on the databases of the main build's tile run: as placement estimates them (estimate_parasitics -placement on 5_1_grt.odb), as global route estimates them (estimate_parasitics -global_routing on the same database with its routes), and as the flow's final stage extracted them (6_final.odb with 6_final.spef, OpenRCX with the platform's rules).
All 27,427 signal and clock nets matched by name with the same pins, placements and cells in both databases, so none was left out.
The fit to the extraction became flow/sumcheck_array/wire_rc.tcl, which the top's flow now reads instead of the kit's setRC.tcl (the plan, Wire parasitics).

Net by net
----------

Every figure is the estimate over the extraction, summed over the nets, or the mean stage delay of the estimate less that of the extraction.
A stage runs from the driving cell's input to the net's latest sink, at SS.
Long nets have a routed length of at least 50 um.
The "before" rows use the kit's setRC.tcl, the "after" rows the fitted wire_rc.tcl, on the same databases and extraction.

============  ======  ======  =======  =====  =======  =====  ======================
Nets          Count   Wiring  C place  C grt  R place  R grt  Delay place / grt (ps)
============  ======  ======  =======  =====  =======  =====  ======================
signal, all   27,215  before  0.977    1.076  0.657    1.226  -1.48 / +0.67
signal, all           after   1.015    1.078  1.018    1.245  -0.29 / +0.88
signal, long  671     before  0.953    0.999  0.703    1.075  -6.52 / -0.53
signal, long          after   0.989    0.998  1.143    1.097  +1.30 / +0.09
clock, all    212     before  1.005    1.153  0.695    1.222  +0.06 / +1.35
clock, all            after   1.033    1.127  0.959    1.215  +0.66 / +0.95
============  ======  ======  =======  =====  =======  =====  ======================

The spread on the long signal nets, per net:

============================  =====  ========  =========  ======
Long signal nets, delay (ps)  Mean   5th pct.  95th pct.  Worst
============================  =====  ========  =========  ======
placement, before             -6.52  -21.50    +11.00     -63.00
placement, after              +1.30  -12.58    +20.50     -39.90
global route, before          -0.53  -10.80    +13.00     -19.90
global route, after           +0.09  -10.90    +11.10     -22.00
============================  =====  ========  =========  ======

The placement estimate was short in resistance at every length.
Its average of 32.3 ohm/um has no vias, while the extraction gives the tile's signal nets 64 ohm/um over their routed length, more than half of it in about 290,000 vias of 17.2 ohm.
The fitted average (56.1 ohm/um) removes the shortfall on long nets and leaves the placement estimate about 1 ps pessimistic per stage.

The global route estimate was close on average but for the wrong reasons.
Global route puts 2.3 times the routed length on M2 and two thirds of it on M4, and counts 45% of the V2 and 17% of the V3 vias that detailed route makes.
The kit's M2 resistance (46.2 ohm/um against the extraction's 31.6) made up for the missing vias.

The worst global route shortfalls are the digest feedthrough wires that cross the tile side by side on M4, 53 to 61 um from a register at the west edge to an inverter at the east edge (such as _02960_, from u_digest_feedthrough.digest_out_data[27]).
Coupling is 80% of their extracted capacitance, so their capacitance is 23% short of the extraction and their stage about 20 ps short (138.5 against 158.4 ps on _02960_).
A layer average cannot follow that, and the fit leaves them as they were.

From the fit's report (make wire-rc on the kit's figures):

.. code-block:: text

   layer       grt um  routed um   ratio  grt vias routed vias
   M2           70293      30812   2.281  V2 74624      165698
   M3           61532      63755   0.965  V3  5379       32049
   M4           18309      27704   0.661  V4  2495        4782
   M5            9638      10093   0.955  V5   561         810
   M6            4188       4283   0.978  V6     0           0
   fit on routed lengths: capacitance explains 0.9910, resistance 0.9999 of the sum of squares
   Vias (ohm): V1 set 17.2 extraction 17.2, V2 set 17.2 extraction 17.2, V3 set 17.2 extraction 17.2, ...
   signal average: set 32.32 ohm/um 0.173 fF/um, fit 56.14 ohm/um 0.180 fF/um, Steiner length 127995 um against 131550 um routed

Three ways of fitting the layers were compared on the tile before one was chosen, each written as a settings file from the fit's report and run through the estimate session on the same global-routed database, so that the estimator itself gave the stage delays.
Capacitance and resistance both fitted on the global route's lengths put 0.113 fF/um on M2 and 0.192 on M3, which is not physical, and left the long nets 2.1 ps short.
Both fitted on the routed lengths left them 2.6 ps short, since the missing vias were then nowhere.
Capacitance on routed lengths and resistance on the global route's lengths and vias gave +0.1 ps and the smallest spread (6.1 ps), and was taken.

Worst 100 endpoints
-------------------

Setup slack at SS of the 100 worst endpoints after extraction, against the same endpoints at global route.
Both sessions read constraints/sumcheck_tile_func.sdc on their own parasitics.
With scan_en and scan_mode free, as in the flow's stages, the global route session gives 10.5 ps where the grt stage's own report gives 9.81 ps.
The flow's written 5_1_grt.sdc, whose port delays refer to a register chosen earlier, gives 9.8 ps in the same session, so the 0.7 ps is the choice of reference register, not the parasitics.
The "scan low" rows hold scan_en and scan_mode at 0, as sign-off does in func mode (SIGNOFF_MODE=func).

========================  =======  =========  =========  ======  ===  =====  ==========  ============
Case                      WNS grt  WNS final  Mean diff  Median  Std  Min    Lost slack  In grt's 100
========================  =======  =========  =========  ======  ===  =====  ==========  ============
flow constraints, kit     10.5     18.3       +3.5       +2.2    6.7  -12.3  41          80
flow constraints, fitted  7.5      18.3       +10.6      +9.9    5.6  -2.1   2           84
scan low, kit             12.4     27.2       +11.2      +10.1   4.7  +4.3   0           80
scan low, fitted          7.5      27.2       +11.4      +9.5    5.8  +4.5   0           78
========================  =======  =========  =========  ======  ===  =====  ==========  ============

Slacks are in ps, and a difference is the final slack less the global route slack.
With the flow's constraints the losses are the scan enable pins of the equality pipeline's multiplier product registers (u_eq_factor_pipeline.u_multiplier.product[20]/SE lost 12.3 ps, product[18]/SE 11.0 ps).
With the fitted figures they lose 2.1 and 1.2 ps, and no other endpoint loses.
With the scan inputs held low, the data paths gain about 11 ps from global route to extraction under either figures, so the tile's global route estimates are pessimistic on its worst paths.

Runs
----

All sessions ran at commit e0aa009 in this checkout's build, two at a time on two threads each, through the flow's run target with the tile's config (both corners' Liberty as the flow reads them).

==================  ===================================================================================================================================================================
Run                 Command
==================  ===================================================================================================================================================================
fit, kit's figures  ``make wire-rc WIRE_RC_RESULTS=/var/cache/clean-build/sumcheck_tile/results/asap7/sumcheck_tile/base WIRE_RC_WRITE=$PWD/flow/sumcheck_array/wire_rc.tcl``
fitted figures      the same with ``WIRE_RC_SETTINGS=$PWD/flow/sumcheck_array/wire_rc.tcl WIRE_RC_WORK=$PWD/build/wire_rc/sumcheck_tile_fitted`` and no WIRE_RC_WRITE
worst endpoints     ``make grt-slack WIRE_RC_RESULTS=...``, then with ``GRT_SLACK_SETTINGS=$PWD/flow/sumcheck_array/wire_rc.tcl``, each again with SIGNOFF_MODE=func in the environment
==================  ===================================================================================================================================================================

Each run repeated the figures of the first runs that chose the fit, and the first one wrote wire_rc.tcl again byte for byte as committed.
An earlier extraction session on the flow's 5_route.odb with the platform's rules (WIRE_RC_SPEF=extract), run while the final stage was still running, gave the same written figures except M2 and M3 capacitance (0.173 against 0.172 fF/um).

The three bad inputs fail as they should (the new cases of tests/scripts_fail.sh, run on their own):

.. code-block:: text

   scripts_fail: wire_rc
     WIRE RC FAIL: missing or empty database .../build/own_checks/bad/missing_grt.odb
     WIRE RC FAIL: missing or empty database .../build/own_checks/bad/missing_final.odb
   scripts_fail: wire_rc_fit
     WIRE RC FAIL: no nets matched between the estimate and the extraction
   scripts_fail: grt_slack
     GRT SLACK FAIL: missing or empty SPEF .../build/own_checks/bad/missing.spef

Not measured
------------

The top's routed database did not exist on this machine, so the top's own correlation was not run and nothing here shows how far its estimates fall short.
M7, which the top routes and the tile does not, takes M6's fitted figures and was not checked against any extraction.
Run the same targets on the top once its flow has written 5_1_grt.odb and 6_final.spef, with WIRE_RC_LEVEL=sumcheck_array, WIRE_RC_RESULTS set to its results and ARRAY_TILE_VIEWS to the tile views its flow read.
The top's flow has not yet run with wire_rc.tcl, so its effect on the top's repair and timing is unknown.
The whole of make scripts-fail was not run, only its three new cases, since this build holds none of the timing reports that its other cases copy.
