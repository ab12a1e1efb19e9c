Operand bus multicycle path and closing ECO
===========================================

After the routing ECO (runs/array_eco.rst) the top still missed setup on the operand bus, hold on three scan inputs and slew on 34 pins.
This record covers the constraint that the operand bus was missing, the placement read again with it, and two more scripted stages on the routed database: ``make array-eco-close`` and ``make array-eco-vt``.

Operand bus multicycle path
---------------------------

Every setup miss of the top at placement and after routing ran from array_control's bus_index through the configuration and point beat multiplexer into the tiles' operand inputs.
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
