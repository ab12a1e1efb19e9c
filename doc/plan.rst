Shandur-SC sumcheck prover array
================================

The array is the prover core of a verifiable-computation accelerator.
It proves one layer of a regular, data-parallel arithmetic circuit by GKR sumcheck over the field of the Mersenne prime p = 2^31 - 1.
The host reaches its soundness target by independent repetitions, so the hardware handles base-field values only.
Eight identical tiles (level sumcheck_tile) do the arithmetic, and the top (level sumcheck_array) holds sixteen 256 x 128 SRAMs, their bank controllers, the AXI4-Stream load and unload port, the adder tree over the tiles' round sums, the command crossing and the AHB-Lite register port.
Everything that can be seen at the ports is specified in the interface description, which this plan does not repeat.

Arithmetic
----------

A value is 31 bits in a 32-bit slot.
Doubling is a 31-bit rotate and negation is the bitwise complement, so the extrapolation adders need no multiplier.
A modular sum is a 32-bit add whose carry is added back in, followed by a compare with p.
A modular product is a 62-bit product whose upper 31 bits are added to its lower 31 bits, followed by the same reduction.

For every pair of round i a lane computes ten products with its one multiplier:

=========  ===================================================================
Products   Purpose
=========  ===================================================================
2          e(x) = T_lo[x low bits] x T_hi[x high bits] x c_tile
3          A(s, x) B(s, x) for s = 0, 1, 2, with A(2, x) = 2 A(1, x) - A(0, x)
3          e(x) A(s, x) B(s, x), accumulated into q(s)
2          A'(x) = A(0, x) + r (A(1, x) - A(0, x)), and B' alike
=========  ===================================================================

The first eight belong to the evaluation pass and the last two to the fold pass, which needs the challenge r that the host derives from q.
The equality factor of the variable being bound and of the variables already bound is applied by the host, so q has degree 2 and three points suffice.
The requirements fix the lane at ten products a pair, so two identities that would save products (e(x) A(2, x) from the adders, and c_tile folded into T_hi) are not used.

Tile
----

============================  =========================================================================
Unit                          Contents
============================  =========================================================================
operand_stage                 Skid buffers on the 128-bit operand input and the 64-bit result output,
                              beat-kind decode, configuration capture
eq_factor_pipeline            The point z (12 x 31 bits), the table builder with its own multiplier,
                              T_lo and T_hi (16 entries each), c_tile, read ports and the broadcast
product_lane (x LANES)        Pair registers, extrapolation adders, operand select, one multiplier,
                              three accumulators, fold adders, one clock gate
round_sequencer               Pass control, lane schedule, pair dispatch, in-order merge of folded
                              values, round-sum beats
digest_feedthrough            One register on the 257-bit digest bus
mersenne_multiplier           31 x 31 modular product, four pipeline stages
============================  =========================================================================

The tile is built with one lane (LANES = 1), chosen at the first synthesis, which put a tile at 26,861 cells with one lane and 34,707 with two against the planned 25,000 (see the cell table in runs/).
With two lanes, they run in lockstep on pairs 2k and 2k + 1, so the row of T_hi that they need is the same, and one read serves both.
That read and its broadcast to every lane's multiplier operand register take one cycle, with no register between them.
T_lo is read once per lane.

Three lanes were ruled out.
The fold pass reads one word a cycle from a single-port bank, so a third lane would idle there, and 16 is not a multiple of 3, so T_hi would no longer be common to the lanes.
The RTL accepts LANES of 1 or 2 and stops elaboration otherwise.

The tables for round 1 are built when the LOAD command sends the point to the tile.
The tables for round i + 1 are built during the fold pass of round i, when the lanes do not use them.
An evaluation pass starts only when its tables are ready.
Building both tables and c_tile takes 58 products on the builder's own pipelined multiplier.

Top
---

===============================  ======================================================================
Unit                             Contents
===============================  ======================================================================
bank_controller (x 8)            Two bank_ram wrappers used as ping-pong banks, read and write address
                                 counters, packing of two folded values into one word, configuration
                                 and point beats, round-sum capture; writes registered next to the
                                 SRAMs, and the read range compares kept in registers
stream_load                      s_axis port register and a registered distribution pipeline
stream_unload                    Registered collection from the bank controllers, a beat register and
                                 the m_axis port register, with m_axis_tready reaching only the
                                 port's valid and last flags
round_sum_tree                   Pipelined modular adder tree over the active tiles' q(0), q(1), q(2)
ahb_registers                    AHB-Lite register port in the hclk domain
command_crossing                 Four-phase request and acknowledge between hclk and clk, with held data
array_control                    Core-domain sequencing of load, evaluation, fold and unload
digest_port_register (x 2)       One register at digest_in and one at digest_out
===============================  ======================================================================

The digest bus passes through ten registers (one at each top port and one in each tile), within the limit of eleven core cycles across the row.

Throughput
----------

A lane retires a pair every ten cycles, and with one lane so does the tile.
In the evaluation pass a tile takes a pair every eight cycles, which reads its bank at an eighth of its rate.
In the fold pass it takes a pair every two cycles, and it writes a packed word every fourth cycle into the other bank.
The bank's full rate of one access a cycle is reached by the load with one active tile, which writes a word every cycle.
A two-lane build doubles both rates.

The figure lane_cycles_per_pair is the array's lanes times the core cycles in which the first round's two passes run, over the pairs processed, for a full-size layer (n = 9, all eight tiles).
It reads PASS_CYCLES of both commands, so the crossing between the clocks is not counted.
With one lane, eight tiles and 256 pairs a tile the ideal is 8 x (2,048 + 512) / 2,048 = 10.0.
The goal of 10.5 leaves 128 cycles for filling and draining both passes, which bounds the sum of the configuration beats, the SRAM read latency, the link registers, the lane pipeline, the merge, the adder tree and the completion.

Clocks, resets and modes
------------------------

==========  ===================  ===================  ===================  ===================================
Clock       func                 shift                capture              Notes
==========  ===================  ===================  ===================  ===================================
clk         0.893 ns             10 ns                10 ns                Core, tiles and SRAMs
hclk        2.0 ns               10 ns                10 ns                AHB-Lite only, asynchronous to clk
==========  ===================  ===================  ===================  ===================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Uncertainty is 27 ps for setup and 8 ps for hold.

rst_n is asynchronous and is synchronized into clk by two stages with synchronous flops, because the kit's scan flops have no asynchronous reset.
In scan mode the synchronizer is bypassed, so that a tester controls the core reset from the pin.
hresetn is synchronous to hclk, as AMBA requires, and is that domain's reset directly, so a transfer in the first cycle after it rises is taken.
Its copy into clk, and the core's reset state into hclk, pass through two-stage synchronizers.
Every register uses a synchronous reset or none.

The minimum reset lengths follow from the crossing.
rst_n must stay low long enough for the hclk side to see the core's reset through its synchronizer (up to three hclk cycles) and drop its request, and for the core side to see that request low (two clk cycles) before the reset ends.
That is under 8 hclk cycles plus 4 clk cycles, so the specification asks for 16 clk cycles and 8 hclk cycles.
hresetn must stay low until the first transfer after it finds STATUS.busy in its final state.
A start that hresetn cancels has already set the core's busy flag, which hresetn does not clear.
The copy of hresetn into clk takes two clk edges, the core side of the crossing returns to idle at the third, and the busy flag falls at the fourth.
The flag reaches hclk through a two-stage synchronizer, whose output the first transfer after hresetn reads as it stands after hresetn's fourth hclk edge.
Counted from the hclk edge before hresetn falls, 4 clk cycles and 2 hclk cycles must therefore fit in hresetn's 4 hclk cycles, so clk's period must be at most half of hclk's.
At 893 ps and 2 ns that is 7.6 ns within 8 ns.
In the test modes the copy bypasses its synchronizer, which removes two of those clk cycles, but no bench has cut a command with hresetn at the 10 ns of both clocks.

Scan is full, with chains of at most 250 flops and one clock domain per chain.
Each lane's clock gate is an integrated clock-gating cell whose test enable is scan_en.
Shift mode holds scan_mode high and times scan_en with the tester's budget, and the tester holds scan_en high while it shifts.
Capture mode holds scan_mode high and scan_en low.
Both run every clock at 10 ns.
Every timed port keeps the same budget in both test modes, 4 ns at the tile and 3 ns at the top's pins, which leaves 1 ns for the top's wiring.
A capture cycle pulses only one of clk and hclk, so a path between them is never launched and captured in one cycle, and it keeps only the functional bound of one core period without a hold check.

Tile port budgets
-----------------

Every tile port is driven from a register or captured into one inside the tile, and every top-level driver of a tile input is a register.
The tile's inputs are given 450 ps of external delay and its outputs 500 ps, against the 893 ps period.

The tightest path across the boundary is the digest hop from one tile's register to the next tile's.
The first tile's output must reach its pin by 893 - 500 - 27 = 366 ps after the mean clock arrival.
The second tile's input is assumed to arrive at 450 ps and leaves 893 - 450 - 27 = 416 ps to its register.
The 84 ps between 366 ps and 450 ps covers the 8 um channel wire and the skew between the tiles' clock pins, which the clock spine holds within 10 ps.
A bank controller's register drives an operand input across the channel under the tile, and the tile's result outputs reach the bank controller's registers, within the same margins.

Operand bus multicycle path
---------------------------

The configuration and point beats reach the tiles over one bus: array_control's bus_index register selects the beat, and every bank controller passes it to its tile's operand inputs while the tile still needs bus beats.
That path is not a register-to-register path of one cycle.
A bank controller raises opnd_in_valid for a bus beat only from its valid register, which compares its count of beats taken with bus_index, so the beat is offered in the cycle after bus_index takes its value.
bus_index steps only once every active tile has taken the current beat, and is set to zero in the cycle that starts a command, one cycle before the bank controllers offer the first beat.
A tile therefore takes a bus beat at the earliest at the second clock edge after bus_index changed, and the path from bus_index to the tiles' operand and kind inputs has two core cycles for setup, with its hold check at the launch edge.
Paths into the same inputs from the SRAMs, the bank controllers' mode registers and the beat count keep one cycle.

The words that the bus carries are held as long as bus_index is: the command crossing's copy of the command (point, challenge, local_vars and tile_vars) and array_control's operation, round and rank registers, 433 flops after synthesis.
They change only while the array is idle, at the start of a command or at its end, and never in the cycle before a tile takes a bus beat, so their paths to the tiles' operand inputs take the same two cycles.
In release 1.0 only bus_index had the exception, and these paths ran at one cycle across about 400 um from the command crossing to every tile: the flow's routed top missed setup by 86.6 ps on u_command_crossing.point[42] into tile 7, and the signed-off top kept 2.5 ps on point[203] into tile 0.
The second period adds 893 ps to the required time of each such path.
Registering the words at each bank controller would have cost about 1,050 flops with their scan, one more cycle in every configuration sequence and an RTL change after the freeze, so the exception was chosen once it could be proven.
The proof of the words rests on one property of the tiles, that a tile gives no result before it has taken the configuration beat of its pass, nor in the cycle that starts an operation.
Without it, a tile that answers in the first cycle of a one-pair fold lets round step while the configuration beat is still offered (doc/verification.rst, Operand bus proof).
A proof on sumcheck_tile covers the tile's side, with its arithmetic cut free and its lane clock gate modelled: the tile gives a result only while its configuration beats still owe one, as counted by a monitor of its operand link ports.
The words proof takes that monitor's guarantee on every tile's ports and derives the property from it, by k-induction with smtbmc and z3 in both jobs (doc/verification.rst, Operand link proof).
The tile proof and its cover task took about a minute in the run at commit 874a6e1, and the words proof holds with scan_mode held at one value.

The functional constraints state this in a file of their own, read after the functional SDC at sign-off, by the flat timing check and by every stage of the top's flow from floorplan on.
The property is proven for all time by SymbiYosys (make operand-bus-proof), by PDR and again by k-induction, in all eight bank controllers of the real top with every other block cut to free outputs (doc/verification.rst, Operand bus proof).
The operand bus check (make operand-bus-check) also binds it as an assertion into every bank controller over the bench's eleven runs.
Both fail on a bank controller that offers the beat without waiting for bus_index (make scripts-fail).

Read on the array's placement at the frozen RTL (make array-place-timing), the placed setup WNS at SS is -1.4 ps with the multicycle path, against -96.3 ps without it on the same database, where every violating endpoint was a tile operand input from bus_index.

Tile views
----------

The top's flow and sign-off time the tiles through their Liberty views, so a view must ask of the top at least what the tile needs.
Taken apart on the routed databases, the worst boundary paths read 46.9 ps of setup and 6.5 ps of hold better through the old views than in flat timing (runs/boundary_timing.rst).
write_timing_model leaves out the constraints' derates, and it times each input from an ideal edge, where the top drove a 160 ps edge into some tile pins.

Each view is therefore written in two steps at its corner.
write_timing_model writes the model, and a second session times every input's setup and hold constraint again from the clock edge at the pins, with the derates and, for setup, an 80 ps input edge.
Those values replace the model's, which the same session first reproduces to within 0.01 ps without derates, and every input takes 80 ps as its max_transition.
The top's repair must then drive each tile pin with an edge of 80 ps or less, and sign-off holds it to that as a Liberty limit.
At SS the new values ask about 40 ps more setup at the operand inputs than the old ones, and 13 ps more hold.

The clock pin keeps an ideal edge in the view.
The top's 79 ps clock edge at the tile pin makes the tile's insertion about 10 ps later, which helps input setup, so the view stays about 10 ps harder than flat timing there.
An output arc drives a lumped load in the view, which reads up to 6.6 ps later than the distributed load of flat timing, and a view cannot carry both.
Every stage of the top's flow therefore gives the registers that capture tile outputs (the bank controllers' capture registers and the digest output registers) 8 ps more hold uncertainty, 16 ps in all.
Sign-off reads the plain constraints, and flat timing is the check of that margin.

Floorplan
---------

The tile's outline is computed from its scan netlist's cell area at 58% utilization and 1.6 : 1.
With one lane that is a core of 62.5 x 100.2 um inside a die of 64.7 x 102.3 um, close to the 65 x 103 um that the first estimate gave.
From south to north it holds the operand stage on the opnd pins (south edge, centred), the lane and the equality tables beside it, the table builder and round sequencer, and a digest band along the north edge.
The digest pins run in bit order on the west and east edges of that band, on M4 and M6, so the 257 wires cross the sequencer rather than the lane.
Signals use M1 to M6, and M7 carries the tile's supply pins.

The top places the eight tiles in one row along the north edge, with channels of 8 um and the same pin heights on both edges, so that each digest hop is a set of straight wires.
Under each tile stands its pair of SRAMs, upright, the west one mirrored so that both pin edges face a 25 um channel that holds the bank controller.
A strip along the south edge holds the stream and register pins with the load and unload pipelines, the adder tree and the AHB-Lite block.
The array floorplan page gives the sizes, the pin order and the grid.

Clock plan
----------

The tile's tree is built on M5 and its lanes' clock gates sit inside it.
At the top, a balanced spine reaches the eight tiles' clock pins, and the bank controllers' registers are balanced to the tiles' internal insertion delay.
The digest port registers in the flanks get a repeated branch of their own, timed to the registers' mean, and the register tree is delayed behind buffers where a spine cannot reach its sinks early enough (the array floorplan page, Clock tree).
The SRAM clock pins are driven early, so that the fakeram's 50 ps hold (the same at every corner, because its view is typical only) is met by skew rather than by buffer chains.
The offset is sized at the fast corner, where a buffer is about half as slow as at SS: about 55 ps at FF, which is about 100 ps at SS and still leaves over 700 ps for setup at the SRAM inputs.

Power grid and IR budget
------------------------

The tile has M1 and M2 rails, M5 and M6 straps, and M7 straps as its supply pins.
The top has M7 straps outside the tiles, M5 straps over the SRAMs onto their M4 pins, and M8 and M9 as power-only meshes, with M8 landing on the tiles' M7 pins.
Bumps sit on a 50 um grid, alternating VDD and VSS, over the whole die, and each feeds its rail's M9 straps across its pad.

Static drop is linear in current, so 3% at 1.25 times the virus power equals 2.4% at the virus power, which is what sign-off measures.
The 2.4% is shared as 0.4% inside the tile, fed at its pins, and 2.0% at the top, from the bumps to every tile's pins.
The tile's Liberty carries no internal power, so that the top counts each tile with its own run's power.
Each SRAM counts as exactly 5 mW, so the SRAM Liberty given to sign-off is a run-time copy of the kit's without its power groups.
Each tile instance is checked on one flat grid of the top and the eight tiles, every cell at 1.25 times its own virus power (IR drop per tile instance, below).

RTL freeze
----------

The RTL of commit 0e606c2 is frozen at both levels.
The tile's outline is a die of 64.7 x 102.3 um around a core of 62.5 x 100.2 um, which its scan netlist fills to 58%, and the top's die is 609.3 x 218.7 um with the eight tiles in one row.
After the freeze, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

IR drop per tile instance
-------------------------

The specification's limit applies to each tile instance where it stands in the array: 3% of 0.7 V (21 mV) at 1.25 times the virus power, on VDD and on VSS.
The tile's grid meets the top's only at its M7 pins, so the drop at a tile cell depends on the top's voltage at each pin and on how the tile's own current divides among its pins.
The lanes and the equality tables draw most of the tile's current in part of its area, and the sum of the two levels' worst drops cannot see where that current enters the top's grid.

Two methods were weighed.
In the first, the top and the eight tiles are solved as one flat grid, with every cell at its own power.
In the second, the tile is solved with ideal M7 pins to find each pin's current, the top is solved with those currents injected at each instance's pins, and the tile is solved again with each pin held at the top's voltage there.
Both solve the same linear network, since the levels share only the M7 pins, and the second is exact only if its steps are repeated until the pin currents stop changing.
PSM cannot do the second method's steps as they stand.
It feeds a net at one voltage, the net's, over all its sources, so a pin cannot be held at a voltage of its own, and it draws a macro's power at a single node near the macro's centre, which is how the top's sign-off run loads each tile.
Holding the pins at the top's voltages would need a second solver for the difference from ideal pins, and no sparse solver is installed besides PSM.

The flat grid is tractable in PSM.
The top's grid has 1.48 million resistors per rail and each tile's 0.23 million, 3.3 million in all, which PSM solves in about four minutes per rail on two threads with a peak of 5.3 GB.
So the check (make ir-instances) solves the flat grid.
It takes the sign-off databases of both levels and replaces each tile macro by the tile's VDD and VSS grid (M1 to M7 with its vias) and by every tile cell with non-zero virus power, at the instance's place.
Fillers, tap cells and decaps draw no static current and are left out.
Every cell takes its own power from the sign-off's power check on the fold window of the virus vector, the tile's cells from the tile's run and the top's from the top's run, and each SRAM takes its 5 mW budget plus its pin power.
All of it is scaled by 1.25, so the drops are read against 3% directly.
Each rail is fed at the top's bump feed points, on a 1.6 um square of M9 at each point.
The kit gives M8 and M9 no resistance, so they take M7's 0.401 ohm a square, as in the top's sign-off run, which is pessimistic for the thicker top metals.

An instance's figure is the largest drop at any of its cells, with the cell and its location.
The check fails if any instance is over 3% on either rail, and also if it cannot run, for example when an input is missing, a power entry has no cell, the solver draws other than the power applied, or a tile has no node in the solution.
The same script with the tile drawn as one load at its macro (--mode lumped --scale 1.0) reproduces the top's sign-off solution to within 0.003 mV at every one of its 194,359 nodes, which checks the resistances, the feed points and the power.

The flat solution and the sum differ in both directions.
The sum takes the top's drop at the one node where the top's sign-off run loads the tile, near its centre, and adds the tile's worst drop from ideal pins.
That single load (28 mA at 1.25 times the virus power) overstates the top's drop at most tiles, so on VSS the sum reads up to 1.88% where the flat grid gives at most 1.38%.
On VDD the worst cells of u_tile_0 lie in its north-west corner, at the weakest part of the top's grid, and the flat grid gives 1.66% where the sum gives 1.57%.
The sum is therefore not a bound, and the flat check replaces it.
The split of the budget into 0.4% for the tile and 2.0% for the top still holds for each level's own sign-off.

Every instance uses the tile's own virus run, so the eight tiles draw the same power in the same pattern.
A tile whose activity in the array differs from the tile's bench is not covered.

Wire parasitics
---------------

Placement, repair and global route time the wires with estimates, and the final stage and sign-off with OpenRCX and the platform's extraction rules.
Placement multiplies each net's Steiner length by an average resistance and capacitance per um (set_wire_rc, one pair for signal and one for clock nets).
Global route multiplies each route segment by its layer's figures (set_layer_rc) and adds the resistance of each via.
OpenRCX takes wire resistance and capacitance from the rules and via resistance from the database's cut layers, since the rules hold none.
set_layer_rc -via writes those cut layers, so the estimates and the extraction use the same via figures: 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7 and 6.3 ohm for V8.
A via figure changed for the estimates would move the extraction with it.

The top's flow takes its estimates from flow/sumcheck_array/wire_rc.tcl, fitted to the tile's extraction by make wire-rc and named by LAYER_PARASITICS_FILE.
Its final stage sources the kit's setRC.tcl again before it extracts (layer_rc.tcl), because set_layer_rc also writes each layer's sheet resistance into the database, where the drop analysis reads it.
The final databases and the extraction are therefore the same as with the kit's figures.
The closing ECO estimates the nets that it changes with the same fitted figures. The tile keeps the kit's figures, and so does the flow's detailed placement, which sources setRC.tcl itself.

======  =====  ===========  ========  =====  ========  ================  ==============
Layer   R kit  R extracted  R fitted  C kit  C fitted  Length grt/route  Vias grt/route
======  =====  ===========  ========  =====  ========  ================  ==============
M2      46.2   31.6         38.5      0.185  0.172     2.28              0.45 (V2)
M3      36.3   32.2         48.4      0.154  0.172     0.97              0.17 (V3)
M4      20.3   18.2         19.4      0.189  0.184     0.66              0.52 (V4)
M5      19.3   19.1         17.7      0.172  0.142     0.96              0.69 (V5)
M6      11.9   11.9         11.3      0.176  0.176     0.98
M7      12.5                11.9      0.147  0.176
signal  32.3   64.2         56.1      0.173  0.180
clock   51.4   69.9         56.2      0.145  0.144
======  =====  ===========  ========  =====  ========  ================  ==============

Resistance is in ohm/um and capacitance in fF/um.
"R extracted" is the extraction's resistance over the routed length, which for the signal and clock rows includes the vias.
The last two columns give the global route's length on each layer and its count of the vias above it, over the detailed route's.
Capacitance is fitted on the routed lengths, since vias carry none in the extraction.
Resistance is fitted on the global route's lengths and via counts with the vias at their fixed figures, so that the layers also carry the vias that the global route leaves out.
The signal and clock averages are fitted against the placement's own Steiner lengths.
M7, which the tile does not route, takes M6's capacitance, because the two layers have the same 64 nm pitch and 32 nm width in the technology LEF, and M6's resistance times 1.053, the ratio of the two layers' wire resistance in the extraction rules.

On the tile (run record Wire parasitics: estimates against extraction) the placement estimate was 30% short in resistance at every length, because its average has no vias and more than half of the extracted resistance is in vias.
Its stage delays on nets of 50 um or more were 6.5 ps short of the extraction on average and up to 63 ps, and with the fitted figures they are 1.3 ps over.
The global route estimate was close on those nets (0.5 ps short) only because the kit's high M2 resistance made up for the vias that global route does not count, and with the fitted figures it is 0.1 ps over.
Coupling to neighbours is 54% of the extracted capacitance of signal nets, and the figures carry it only as an average.
The digest feedthrough wires that cross the tile side by side on M4 have 80% of their capacitance in coupling and stay about 20 ps short per stage.
Clock nets were estimated pessimistically (15% over in capacitance at global route), and the clock tree stage estimates clock wires with M5's figures, whose kit capacitance is 21% above the extraction's.

The fit comes from the tile alone.
On release 1.1's routed top, make wire-rc shows it short for the top's long nets: M4, M5 and M7 capacitance 0.184, 0.142 and 0.176 fF/um against 0.198, 0.183 and 0.193 extracted, and the placement average 56.1 ohm/um and 0.180 fF/um against 29.8 and 0.209 (run record Release 1.1 run, Estimates against the extraction).
The top's wires run longer side by side in the channels than the tile's, so coupling is a larger share.
Since release 1.1 the closing ECO estimates its changed nets with the fit to the top's own extraction instead (flow/sumcheck_array/eco_wire_rc.tcl, written by make wire-rc with WIRE_RC_LEVEL=sumcheck_array and WIRE_RC_WRITE); the earlier stages keep the tile's fit until a run of the whole top with the new figures has been judged at placement and global route.

make grt-slack splits each endpoint's change of slack from global route to the extraction into its data path, its start's arrival and its capture clock (run record Closing ECO with the top's own wire fit, Estimates against the extraction, split).
On release 1.1's top, with the tile's fit, the 100 worst endpoints lose 20.4 ps on average, nearly all in the data paths, which extract 15.4 ps slower than estimated, and with the top's own fit 17.9 ps: the data paths are then estimated faster still (25.0 ps slower once extracted), while the clock edges are estimated 11 to 19 ps later, which partly cancels.
The worst nets are buses that run side by side over 60 to 160 um into tile 3's operand inputs; their resistance is estimated within a few percent and their capacitance 30% to 40% short, and coupling is 63% of the extracted capacitance of the top's long nets.
A per-layer average cannot express the neighbours of one net, so no wire RC setting brings these paths within 10 ps; the flow's 10 ps setup margin at global route covers about half of the loss, and the closing ECO, which times the unchanged nets on their extraction, the rest.
