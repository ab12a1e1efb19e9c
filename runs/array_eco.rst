Array ECO
=========

The routed top of runs/array_route.rst missed setup, hold, port register skew, clock slew, slew and IR drop at sign-off.
Two scripted stages on the routed database close them: ``make array-eco`` (``flow/sumcheck_array/eco.tcl``) and ``make array-eco-timing`` (``flow/sumcheck_array/eco_timing.tcl``) on its result.
Both run on eight threads, keep every unchanged cell where it stands, and reroute only the nets whose cells or pins changed.

First ECO
---------

The first stage reads the routed top with its extracted SPEF and makes four kinds of change before the usual repair.

- Register tree: five BUFx8 branch buffers whose leaves saw 160 to 305 ps of slew at SS become BUFx12f, and sixteen clock pins that stood over 30 um from their leaf move to the nearest leaf of the same clock (one command register had stood 55 um from its leaf and seen 128 ps of clock slew at TT).
- Digest input: the 1,797 BUFx2 of hold padding on the 257 digest_in bits are replaced by 587 HB4xp67 delay cells, chosen one at a time as the largest that keeps 20 ps of setup. The BUFx2 toggled every cycle in the north-west corner, which is the farthest point from a VDD bump, and drew 1.6 mW of the 2.2 mW that sign-off counted in the corner's 30 x 30 um.
- rst_n: its hold into the core reset synchronizer is timed as the shift mode times it, and padded from -58.9 ps to +26.9 ps.
- Repair: repair_design, then setup and hold repair with margins of 10 and 15 ps, inserted 188 slew buffers and 3,117 hold buffers.

The session read +10.0 ps of setup and +15.0 ps of hold.
Detailed routing of the 8,355 changed nets ended with no violations after 46 minutes.

Sign-off of the first ECO
-------------------------

``signoff run signoff/sumcheck_array.toml`` on this database (configuration of commit b7f5087) showed the following:

===============  ==============================================================================================
Check            Result
===============  ==============================================================================================
ir               pass: VDD 1.593% at a flank leaf, VSS 1.71% (against 2.0%); VDD had been 2.335%
slack            setup -61.2 ps at SS on 182 endpoints; hold -16.6 ps at FF on 29 endpoints (scan inputs
                 of command registers); rst_n's hold in shift mode met
clocks           port register skew 68.5 ps at SS against 44.65 ps; clock slew 61.5 ps at TT against 60 ps on
                 17 pins of one flank leaf
electrical       13 pins over 0.32 ns at SS, all on the scan_mode net (0.83 ns)
routing, lvs,    91 short nets between a delay cell and its load had no wires
parasitics
===============  ==============================================================================================

Three faults of the first stage account for these misses:

- Its new nets had no parasitics in the session, so a BUFx2 that repair_design put on a long net looked free. The extraction then read -61.2 ps behind it.
- The delay cells were placed before incremental global route started, so global route never took up their nets. Detailed route then left 91 of them without wires, and reported no violation.
- The larger branch buffer's net was rerouted, and its leaves' slew rose from 240 to 295 ps, so that the stream load registers moved from 51 to 69 ps after the port registers' mean.

The scan_mode net was never buffered because the flow holds scan_mode low, and buffer_ports and repair_design skip a net under case analysis.

Timing ECO
----------

The second stage reads the first one's routed database and extraction.
It estimates every net that it changes from the placement, and keeps the extraction for the rest.

- Register tree: the three branch buffers whose leaves still saw 248 to 295 ps of slew at SS move to the middle of their leaves, among them the stream load registers' branch, and the two flank leaves whose registers saw 65 and 70 ps of clock slew at SS become BUFx16f.
- scan_mode: its case analysis is lifted around repair_design, which buffers its net to the tiles.
- Repair: 28 slew buffers, setup repair on 432 endpoints (89 buffers removed, 171 cells resized) and 229 hold buffers. The session read +4.6 ps of setup and +15.0 ps of hold.

Global route was started after these changes, since repair_timing stopped with GRT-0703 while it ran incrementally with the placement estimates.
Detailed routing of the 1,856 changed nets ended with no violations after 35 minutes, but 764 nets had no guide and no wires, the first stage's 84 unrouted delay cell nets among them: incremental global route takes up only the nets that change while it runs.
The flow's final report on that database read a setup WNS of -40.8 ps and a TNS of -1.19 ns, on the stream load's input registers, whose clock now arrives earlier behind hold padding sized for the late clock.

Unrouted nets
-------------

A third stage, ``make array-eco-route`` (``flow/sumcheck_array/eco_route.tcl``), gives each net without wires a guide over its pins, on M1 to M3 for a short net and M1 to M6 for a longer one, and runs detailed routing again.
Detailed routing ended with no violations and no net without wires after 31 minutes.
Its final report read a setup WNS of -41.0 ps, again on the stream load's input registers.

A sign-off run on this database (configuration of commit 80e1a28, stopped before DRC and mutants to free the cores) passed routing, LVS, parasitics and clocks, the latter with the port registers within 44.65 ps and every clock pin within 60 ps at TT.
The IR drop stayed within its share (VDD 1.658% at a flank leaf, VSS 1.749%).
What remained was setup -18.5 ps at SS on five operand inputs of tile 0, hold -24.0 ps at FF on three scan inputs in the command registers, whose two leaves now differ by 74 ps at FF behind the moved branch buffer, and 34 pins over the slew limit (worst 0.40 ns).
The sign-off clock reference differs from the flow's, so the stream load's inputs passed there.

Trim and repair
---------------

The fourth stage, ``make array-eco-trim`` (``flow/sumcheck_array/eco_trim.tcl``), reads the routed database with its extraction and estimates changed nets from the placement, without starting global route.
It removes the hold buffers on paths under 5 ps of setup slack wherever their hold slack stays above 35 ps (88 buffers), then runs repair_design (8 buffers for 39 slew misses), setup repair on 139 endpoints and hold repair (25 buffers).
The session read +9.0 ps of setup and +10.1 ps of hold.
Each of the 238 changed nets gets a guide over its pins, as in the routing stage, before detailed routing.

Detailed routing reached 62 violations in its third pass and then stopped with a C++ length error (``vector::_M_fill_insert``) in the guide tile iteration, so this stage has no database.
Its guides cover a long net's whole bounding box on M1 to M6, and the nets of its setup repair include some that span much of the die; that is the likely cause, and it is not yet confirmed.
Sign-off therefore read the routing stage's database, and the trim stage stood in the Makefile, outside ``make signoff``, for the next run.
It was later removed: the setup misses that its trim aimed at were on the operand bus, which is now constrained as a two-cycle path, and the closing stage in runs/array_close.rst took its place.

Sign-off
--------

``signoff run signoff/sumcheck_array.toml -j 12 --record`` on the routing stage's database, with the configuration of commit ecb4c9e, took 40 minutes (DRC 25 of them) and ended as follows (excerpt in ``runs/array_signoff.txt``):

::

   SIGNOFF OPEN sumcheck_array (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============  ===============
Figure                              Routed top       First ECO        Routing ECO
==================================  ===============  ===============  ===============
Setup, func, SS                     -74.4 ps (380)   -61.2 ps (182)   -18.5 ps (5)
Hold, func, FF                      -23.7 ps (421)   -16.6 ps (29)    -24.0 ps (3)
Hold, shift (rst_n)                 -70.4 ps         met              met
Port register skew, SS              51.2 ps          68.5 ps          within 44.65 ps
Clock pin slew, TT                  128 ps           61.5 ps          within 60 ps
Pins over slew, SS                  121              13               34
VDD drop                            2.335%           1.593%           1.658%
VSS drop                            1.686%           1.71%            1.749%
Power, virus fold window            236.3 mW         235.6 mW         235.5 mW
Nets without wires                  0                91               0
==================================  ===============  ===============  ===============

Endpoint counts are in brackets.
The remaining setup misses are five operand inputs of tile 0 behind array_control's bus_index, and the hold misses are three scan inputs of the command registers, whose leaves differ by 74 ps at FF behind the moved branch buffer.
The 34 slew misses are on nets that the timing stage changed (worst 0.40 ns at SS).
All three stand in ``signoff/pending``.

Own scripts
-----------

On the outputs of that run:

=====================  ==========================================================================================
Script                 Result
=====================  ==========================================================================================
check_targets          pass: SLVT 2.2% of the top's cells and 0.5% of the array's, channels 8.03 to 8.17 um,
                       digest latency 10 registers
scan_shift_sim         pass: all 155 chains, 6,289 of 6,289 top scan flops and the tiles' chains
xcheck                 pass: 926 samples, no unknown control output after reset
ir_per_instance        pass: worst 1.884% (VSS of u_tile_6) against 3%
flat_timing            fail: func setup -33.7 ps at SS (bus_index into tile 1's operand input buffer), hold -2.6 ps
                       at SS and -24.0 ps at FF, and the same hold in shift mode
=====================  ==========================================================================================

Flat timing reads the setup miss 15 ps worse than the top's own sign-off, which times the tile by its views.
On the first ECO's database it had read -78.9 ps of setup and -16.6 ps of hold.

Not done
--------

- The trim stage's detailed route is to be made to finish, most likely with guides that follow a net's pins more closely than its bounding box; its session had closed setup, hold and slew. (Superseded by the closing stage, runs/array_close.rst.)
- The first stage places its delay cells before global route starts, and leaves them to the routing stage; the order is kept so that its database can be rebuilt as it was signed off.
- The picture ``runs/array.png`` is drawn by ``scripts/layout_picture.py`` from this database's GDS with ``--width 1200 --height 450 --hide 1,2,3,7,10,11,12,13,16,17,18,88,97,98,100,235,60,65,70,75,80,85,90,95``.
