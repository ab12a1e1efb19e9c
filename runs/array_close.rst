Operand bus multicycle path and closing ECO
===========================================

After the routing ECO (runs/array_eco.rst) the top still missed setup on the operand bus, hold on three scan inputs and slew on 34 pins.
This record covers the constraint that the operand bus was missing, the placement read again with it, and two more scripted stages on the routed database: ``make array-eco-close`` and ``make array-eco-vt``.

Operand bus multicycle path
---------------------------

The worst setup misses of the top at placement and after routing ran from array_control's bus_index through the configuration and point beat multiplexer into the tiles' operand inputs; at placement all of them but one of -1.4 ps did.
A bank controller offers a bus beat only from its valid register, which compares its count of beats taken with bus_index, so a tile takes a beat at the earliest two clock edges after bus_index changed (Shandur-SC sumcheck prover array, Operand bus multicycle path).
``constraints/sumcheck_array_func_multicycle.sdc`` gives that path two cycles for setup and keeps its hold check at the launch edge; sign-off reads it after the functional SDC, as do the flat timing check and the closing stage.
The flow's own stages and the earlier ECO stages ran without it, under the stricter single-cycle check.

``make operand-bus-check`` binds an assertion into every bank controller and runs the bench's eleven runs with Verilator's assertions on: at each bus beat that a tile takes, bus_index must equal its value of the cycle before.
All eleven runs passed, the resets run taking 930 beats and the reset sweep 4,183.
On a bank controller whose valid register offers the bus beat without waiting for bus_index (``make scripts-fail``), every run stops on the assertion.
The assertion covers the bench's runs only; no formal proof was run.

Placement at the frozen RTL
---------------------------

``make array-place-timing`` reads the array's placement (``3_place.odb`` of the base variant, RTL of commit 0e606c2) with the flow's own placed-timing settings, and the multicycle path added:

==============================  =================  ==========================
Figure at SS, placed            Single-cycle bus   With the multicycle path
==============================  =================  ==========================
WNS                             -96.3 ps           -1.4 ps
TNS                             -2,259.7 ps        -1.4 ps
Worst endpoint                  u_tile_3 operand   u_stream_unload.beat_data
                                input              (from u_bank_ctrl_0's
                                                   current_bank)
==============================  =================  ==========================

The single-cycle figure repeats the flow's own report of that placement (runs/array_route.rst).

Closing stage
-------------

``make array-eco-close`` (``flow/sumcheck_array/eco_close.tcl``) reads the routing ECO's database with its extraction, the functional SDC and the multicycle path, and estimates the nets it changes from their placement.
Read this way, the database stood at -9.1 ps of setup and -21.2 ps of hold, against -9.1 ps (two endpoints, from bank controller 2's current_bank into the unload's beat register) and -24.0 ps in a sign-off run of the slack, exceptions and sdc checks alone with the multicycle path.
repair_design buffered 38 nets with 8 buffers and resized one cell for 39 slew misses, setup repair (5 ps margin) worked on 45 endpoints with one buffer removed, one inserted, four cells resized and one cloned, and hold repair (10 ps margin) put 15 hold buffers on 23 endpoints.
The session then read +4.9 ps of setup and +10.1 ps of hold.
The 38 new, moved or resized cells were placed with every other cell locked, and their 81 nets were rerouted.

The first two routing attempts failed:

- With guides drawn by hand over each net's pins (M1 to M3 for a short net, M1 to M6 for a longer one, as the routing ECO had done for nets without wires), detailed routing went from 2,327 violations to 48 in three passes and then stopped with a segmentation fault in ``FlexDRWorker::processPathSeg``, in its guide tile pass. The trim stage had stopped in the same pass with a length error.
- Incremental global routing, with each net's first pin disconnected and connected again while it ran, wrote no guide for any of the 81 nets.

The stage now removes the nets' wires and guides and runs the global router, which routes only the nets without a guide: afterwards 52,936 nets had the same guides as before, and the 81 had new ones.
Detailed routing then went from 1,049 violations to 45, 25 and none in four passes (the last its guide tile pass), in 31 minutes on eight threads, with no net left without wires.

A complete sign-off run on this database (``signoff run signoff/sumcheck_array.toml -j 12 --record``, configuration of commit a2eed3b) passed every check but two: electrical failed only because its pending row no longer applied (no pin over a limit), and slack missed by -1.5 ps of hold at FF in shift mode, from scan_in[152] through its port buffer into u_ahb_registers.point[157]/SI.
Setup was met by +5.4 ps at SS.

Threshold-voltage stage
-----------------------

``make array-eco-vt`` (``flow/sumcheck_array/eco_vt.tcl``) reads the closing stage's database with its extraction and the shift-mode SDC, and swaps each scan input buffer whose hold slack at the fast corner is under 10 ps to the RVT flavour of its cell.
One buffer qualified: scan_in_buffer_152, BUFx2 from LVT to RVT, which took the session's hold on that path from -2.6 ps to +0.3 ps.
An RVT cell has the same outline and pins as its LVT twin, so the routing stands and the stage only makes the final report and GDS again.

Sign-off
--------

``signoff run signoff/sumcheck_array.toml -j 12 --record`` on this database, with the configuration of commit 6dc1477, took 30 minutes, DRC 26 of them, and ended as follows (excerpt in ``runs/array_signoff.txt``):

::

   SIGNOFF PASS sumcheck_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===================  ===================  ===================
Figure                                 Routing ECO          Closing stage        RVT stage
=====================================  ===================  ===================  ===================
Setup, func, SS                        -18.5 ps (5)         +5.4 ps              +5.4 ps
Hold, func, SS / TT / FF               met, -12.6, -24.0    met                  +1.3, +3.7, +1.6 ps
Hold, shift, FF                        -24.0 ps             -1.5 ps (1)          +1.4 ps
Pins over slew, SS                     34 (worst 0.40 ns)   0                    0 (worst 0.319 ns)
Port register skew, clk, SS            within 44.65 ps      within               42.5 ps
Clock pin slew, TT                     within 60 ps         within               48.8 ps
VDD / VSS drop                         1.658% / 1.749%      pass                 1.658% / 1.749%
Power, virus fold window               235.5 mW             235.52 mW            235.52 mW
Standard-cell area                     6,399 um2            6,403 um2            6,403 um2
=====================================  ===================  ===================  ===================

The routing ECO's column is from runs/array_eco.rst; its hold figures are in ps.
Endpoint counts of misses are in brackets; the closing stage's run wrote over its own reports, so only its misses, its setup and hold figures and its log are kept.
The worst setup path now runs from the command registers (local_vars, which hold still through a command) through the configuration beat into tile 7's operand input, and the worst hold path from tile 7's result output into its bank controller's capture register.

Own scripts
-----------

``make own-checks NUM_CORES=8`` on the outputs of that run:

=====================  ==========================================================================================
Script                 Result
=====================  ==========================================================================================
strip_liberty_power    pass
xcheck                 pass: no unknown control output after reset
operand_bus_check      pass: eleven runs, no assertion failure
flat_timing            fail: func setup -26.6 ps at SS (the bank controllers' mode and bank registers into the
                       tiles' operand input buffers), hold -5.2 ps at SS and -1.5 ps at FF (tile 7's result
                       output into its bank controller's capture register), and the same hold in shift mode
ir_per_instance        pass: worst 1.884% (VSS of u_tile_6) against 3%
check_targets          pass: SLVT 0.2% of the tile's cells, 2.2% of the top's and 0.5% of the array's, channels
                       8.03 to 8.17 um, digest latency 10 registers
scan_shift_sim         pass: all 155 chains, 6,289 of 6,289 top scan flops and the tiles' chains
=====================  ==========================================================================================

Flat timing reads the hold path from tile 7's result output 6.5 ps worse than the top's sign-off, which gives the same path +1.3 ps, and the setup paths at least 32 ps worse, since sign-off's worst setup is +5.4 ps; sign-off times the tile through its views.
On the flat path the tile's inner clock tree (about 180 ps) and its input logic carry the 5% derates, which the views' check arcs do not carry; that is the likely cause, and it is not confirmed.
On the routing ECO's database flat timing had read -33.7 ps of setup on the operand bus and -24.0 ps of hold.

Not done
--------

- Flat timing is not met. Closing it needs margin on the top's paths into and out of the tiles, for instance a closing stage that repairs against the flat analysis or against tile views with the derates folded in.
  Such a stage was tried three times. It raises the setup uncertainty at the tiles' clock pins by 38 ps and the hold uncertainty at the 496 capture registers by 8 ps, in its session only, and then repairs.
  On the RVT stage's database the session read -32.6 ps of setup (166 endpoints) and -6.7 ps of hold, as flat timing reads them, but its setup repair stopped at the first resize with a segmentation fault in the global router's callback (``GlobalRouter::addDirtyNet``); with incremental global route started before the repair, it stopped with RSZ-0074 (no global route to build a net's tree from).
  ``make array-eco-flat`` (``flow/sumcheck_array/eco_flat.tcl``) is the third form, kept in the Makefile outside ``make signoff``: the closing stage's steps with these margins, on the routing ECO's database, where the repair runs.
  Its session reached +4.9 ps of setup and +10.0 ps of hold with the margins (8 buffers and one resize for slew; 6 buffers inserted, 2 removed, 71 cells resized and one cloned for setup; 51 hold buffers), for 136 changed cells and 304 nets.
  Detailed routing went from 2,702 violations to 108 in two passes and then stopped with DRT-1231: the scan enable pin of u_bank_ctrl_0.capture_data[25] had no access point.
  The tool's notes give a remedy, to destroy the wires of such a pin's net as well and route again. A second run of the same repair that also ripped up the 647 signal nets of the unchanged cells standing within 1 um of a changed one in its row, keeping their guides, went from 5,821 violations to 250 and stopped the same way in its second pass, on that pin and on u_array_control.round_sum[26]/SI; that change is not kept.
  The pin's access, not its net's wire, seems to be what fails there, so the next step is to keep the new cells clear of such pins (placement padding around them, or letting the detailed placer move the neighbours). ``make array-eco-flat-vt``, which would swap scan input buffers on the stage's result as the RVT stage does, has not run.
- No ``make signoff`` from a clean checkout has run these stages end to end; each stage was run by its make target and the sign-off runs on their databases.
- The sign-off margins are a few picoseconds: setup +5.4 ps, hold +1.3 ps, slew 0.319 ns against 0.32 ns, port register skew 42.5 ps against 44.65 ps.
- ``runs/array.png`` is drawn by ``scripts/layout_picture.py`` from this database's GDS with ``--width 1200 --height 450 --hide 1,2,3,7,10,11,12,13,16,17,18,88,97,98,100,235,60,65,70,75,80,85,90,95``.
