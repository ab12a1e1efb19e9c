Design review
=============

The plan was reviewed against the requirements before the RTL was written, and again after the specification was drafted.
Each entry below is a fault that was shown with a concrete failing case.
The table gives the fix that the specification or the flow carries, and the test or run that covers it.
Where a covering test or run is not yet in place, the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Three lanes in lockstep take pairs whose T_hi rows differ (15, 16, 17 in round one), and the single-port bank holds the fold pass to one word a cycle, which gives 11.06 lane-cycles per pair before any fill.
     - serious
     - LANES is 1 or 2, and any other value stops elaboration. The first synthesis gave 26,861 cells with one lane and 34,707 with two, so the tile is built with one lane, the count nearest the planned 25,000.
     - The first synthesis's cell table in runs/, and the virus run's lane_cycles_per_pair (10.18).
   * - D2
     - The measured first round waited for about 65 cycles of table building against an allowance of 64, which put the figure at 10.6 to 10.7.
     - serious
     - The first tables are built at the LOAD command, from the point sent with it, and later tables during the previous fold pass. An evaluation pass starts only with its tables ready.
     - The virus run's figure, and the errors run's EVAL issued right after a one-word LOAD.
   * - D3
     - A toggle handshake reset on one side only replays or loses commands, STATUS read right after a command showed the previous completion, and a command written during core reset completed OKAY and was lost.
     - serious
     - Four-phase handshake with idle zero on both sides, both resets reaching both sides, busy set at the write and cleared by the completion, round sums held and crossed with the acknowledge, ERROR while busy or in core reset, and a core side that starts only after it has seen the request low.
     - The resets and reset_sweep runs, and the errors run's STATUS read in the first transfer after a command write.
   * - D4
     - With one pair per tile the fold emits one value, the packer waits for a second, and the unload returns a stale word.
     - serious
     - The last word of a pass with an odd value count is written half filled, with zero in bits 127:64.
     - The sizes run (n = 1 to 9) and the masks run's three-variable reload.
   * - D5
     - With hresetn through a two-flop synchronizer, a write in the first cycle after reset is sampled while the registers are still in reset and completes OKAY.
     - serious
     - hresetn is the hclk domain's synchronous reset, used directly with an input delay. Only its copy into clk is synchronized.
     - The resets run's write and read in the first cycle after hresetn.
   * - D6
     - The reload of eight final values into one tile, with beats of two words for two tiles, sends word 1 to tile 1.
     - serious
     - Load and unload run address by address over the active tiles, two consecutive words a beat, and s_axis_tready drops every other cycle with one active tile.
     - The masks run (1, 2, 3 and 8 tiles with an odd word count).
   * - D7
     - The top's density (2.2 W/mm2 in the SRAM band, about 2 W/mm2 in the tiles) with 50 um checkerboard bumps gives 1.8% or more at the top, above the share that the plan first gave it.
     - serious
     - The 2.4% at virus power is split 0.4% tile and 2.0% top, M8 and M9 are dense power-only meshes, and the top grid is run alone with estimated currents at the first floorplan.
     - The early grid run in runs/, then each level's ir check and the per-instance figures.
   * - D8
     - signoff adds the 5 mW per SRAM to the fakeram Liberty's own power, so each SRAM counted about 9 mW.
     - serious
     - signoff reads a run-time copy of the fakeram Liberty with its power groups removed, made by a script.
     - The array's sign-off configuration names the stripped copy. The routed top's power check counted 205.6 mW of macro power, within 0.3 mW of the eight tiles at their own run's 15.66 mW and the sixteen SRAMs at 5.0 mW (runs/array_route.rst).
   * - D9
     - About 5,900 flops a tile need about 3,900 um2 of cells, and 20 chains of 250 hold only 5,000 flops.
     - minor
     - Outline and chain count follow the first synthesis.
     - The first synthesis's flop count (3,555 flops in 16 chains of at most 223) and the floorplan check script.
   * - D10
     - An SRAM clock 50 ps early at SS is only about 28 ps early at FF, so launching flops miss the fakeram's 50 ps hold by 5 to 9 ps.
     - minor
     - The offset is sized at FF, about 55 ps there.
     - The array's clock tree puts the SRAM pins 56.4 ps early at FF in the flow. Hold at the SRAM inputs at sign-off is not yet run.
   * - D11
     - Broadcasting T_hi in the cycle after the read breaks the one-cycle read and broadcast that the requirements fix.
     - minor
     - No register between the table read and the lanes' operand registers.
     - The tile's sign-off timing, where that path is not among the worst (setup +29.3 ps on another path).
   * - D12
     - e(x) A(2,x) B(2,x) can come from the adders and c_tile can be folded into T_hi, saving up to three products a pair.
     - minor
     - No change, because the requirements fix the lane at ten products a pair.
     - None needed.

Second review
-------------

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - hresetn alone in the middle of a long pass clears the crossing while the core runs on, so STATUS reads idle, a new LOAD is accepted, and either it collides with the old pass or the old completion acknowledges it.
     - serious
     - The core copies the command into its own domain when it starts. STATUS.busy also reflects a synchronized core-busy level whose synchronizer hresetn does not clear, so writes get ERROR until the core is idle, and a completion that belongs to no pending request is discarded. hresetn does not reset the stream ports.
     - The resets run's hresetn during a long pass.
   * - R2
     - The virus vector's first round spends 56% of its cycles with busy lanes at most, so power taken over the whole run understates lane power by about 1.8 times.
     - serious
     - The virus run prints steady windows inside the evaluation and the fold pass, and power is taken over the fold window, which has busy lanes and full-rate bank traffic together. The throughput figure is kept separate.
     - The tile's sign-off power check, which ran on the fold window (15.7 mW a tile). The top's is not yet run.
   * - R3
     - After rst_n alone, or a restart of a layer from its load with the same point, the tables are missing or belong to a later round, so the pass hangs or returns wrong sums.
     - serious
     - Every LOAD sends the held point and size to the active tiles, which build the first round's tables from them.
     - The resets run's reload after rst_n without rewriting z, and its restart from the load after two rounds.
   * - R4
     - Adding the top's drop at each tile to the tile's own drop assumes the tile's current is spread evenly, but the lanes and tables draw most of it in about half the tile, so the top's drop there can be 1.4 times higher.
     - serious
     - The 3% limit is checked on a flat grid of the top with every tile's grid and cells.
     - make ir-instances solves the top and the eight tiles as one flat grid, every cell at its own virus power, and replaces the sum, which read 0.09 points low on u_tile_0's VDD and up to 0.8 points high on VSS (runs/ir_instances.rst).

Closure review
--------------

These cases were found by reading the sign-off results of both levels as a block owner reads a hand-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The top passed sign-off at +5.4 ps of setup and +1.3 ps of hold through the tile's views, while flat timing of the same databases gave -26.6 ps and -5.2 ps on paths across the tile boundary.
     - serious
     - The views' input constraints are timed again with the derates and an 80 ps input edge, which becomes each input's max_transition, and the top's flow gives the registers that capture tile outputs 8 ps more hold uncertainty (Shandur-SC sumcheck prover array, Tile views).
     - runs/boundary_timing.rst accounts for the whole gap on both worst paths. On the new top the sign-off through the new views (-86.6 ps) and flat timing (-85.0 ps) differ by under 2 ps, and every hold path across the boundary is met flat (runs/array_reflow.rst).
   * - C2
     - Flat timing counted 1,617 drivers without parasitics and took its figure as partial.
     - minor
     - All 1,617 drive nothing (1,605 dummy clock loads and 12 unused input bits). The check now sets such drivers apart and fails on any driver with loads that has no parasitics.
     - The flat timing check's annotation list, and its run on an empty top SPEF in make scripts-fail.
   * - C3
     - The top's base flow reached sign-off at -74 ps of setup and -23.7 ps of hold, and five ECO stages fixed the rest by hand (branch buffers moved and sized, 1,797 BUFx2 of digest hold padding, scan_mode left unbuffered, rst_n's shift-mode hold, the operand bus multicycle path read only at the end).
     - serious
     - Each cause is folded into the stage that owns it: the multicycle path in every stage's constraints, a BUFx12f-only register tree with far registers moved to the nearest leaf and slow branches centred, BUFx16f flank leaves, delay cells for hold repair, scan_mode free while the scan wires are buffered, rst_n timed for hold before repair, and repair margins of 10 ps setup, 15 ps hold, 20% slew and 10% capacitance.
     - The top's run from synthesis on the frozen RTL (runs/array_reflow.rst): hold is met in func mode at every corner without an ECO, but setup misses by 86.6 ps, 34 pins miss their slew limit and port register skew misses by 0.6 ps. The setup miss comes from a cause that no earlier stage had fixed (C6).
   * - C4
     - The operand bus multicycle path rested on a simulation assertion over the bench's eleven runs.
     - minor
     - The property is proven for all time by PDR and by k-induction.
     - make operand-bus-proof, in CI, and its failure on the early-valid bank controller.
   * - C5
     - The tile's ECO and views reran on a new checkout because their rules compared file dates.
     - minor
     - Both rules compare the content of their scripts and settings.
     - The tile views' rebuild of this closure, which ran the views alone.
   * - C6
     - Through the derated views, the point and configuration words that the operand bus carries from the command crossing's held registers reach the tiles 87 ps late at SS, across about 400 um at one cycle, through nets whose edges reach 260 ps.
     - serious
     - The closing ECO buffers the slow nets on the extracted parasitics (137 nets) and repairs setup with 10 ps of margin. A multicycle constraint on the words, which are held for the whole command, would need a proof of the held registers' stability while a tile takes a beat; the present proof cuts the command crossing free, and a proof with the crossing kept found a counterexample in which a tile, cut free, ends a fold before it takes the configuration beat (doc/verification.rst, Operand bus proof), so it needs an assumption proven on the tile, which is not written.
     - The ECO's sign-off in the make signoff run of runs/signoff_clean.rst: setup misses by 25.4 ps at SS on 46 endpoints (TNS -0.382 ns), against 86.6 ps on 221 before; the operand bus from the command crossing's point registers to tiles 6 and 7 still misses by 21.3 ps, and the worst path runs from a bank controller's current_bank register to the unload's beat registers, which are clocked about 96 ps earlier. The second round (runs/eco_trim.rst) took it to -17.9 ps on 19 endpoints at commit 71d92ab, and, once it read the extraction back after each repair (C10), to +2.5 ps at commit 1668bb0, where the worst path runs from the command crossing's point registers into tile 0's operand input.
   * - C7
     - The closing ECO's detailed route of its changed nets among the routed wires stopped in its third pass, about 50 minutes in, with DRT-1231 (a scan input of a round-sum register without an access point), on a net that the ECO had not touched.
     - serious
     - After the changed nets are routed globally, the ECO takes the wires of every other signal net away and keeps their guides, so that detailed route routes the whole top again along the guides.
     - The ECO's run inside make signoff (runs/signoff_clean.rst): 2,648 changed and 48,702 other nets routed in 42 minutes on fourteen threads with no violation, and DRC and LVS pass at sign-off. Routed again, 20 of tile 4's digest inputs came out slower than the ECO's estimates (0.2435 ns against 80 ps), which stays open.
   * - C8
     - Port register skew missed by 0.6 ps (the unload port's data registers reached early), and shift-mode hold missed by 3.9 ps at FF on scan_in[152], since the flow timed the hclk scan inputs from clk, where the crossing's false path took them out of hold repair.
     - minor
     - The closing ECO puts a clock buffer ahead of each leaf whose port registers arrive more than 15 ps before the ports' mean, and times the hclk scan inputs from hclk for hold before its repair.
     - The same run: shift-mode hold is met at every corner (+10.7 ps at FF), and port register skew fell from 12 registers over to one, a late one, at 45.2 ps against 44.65 ps, since the ECO measured the ports' mean arrival 19 ps above sign-off's; closed by the second round (C9).
   * - C9
     - Port register skew was aimed at the mean arrival of the port registers, 19 ps above sign-off's, and one port register stayed 45.1 ps after sign-off's mean. Sign-off takes the mean over all 5,709 sinks of clk, and each arrival as the mean of the early and the late arrival at SS.
     - minor
     - The closing ECO's second round measures skew so, moves the port registers more than 80% of the limit after the mean behind a BUFx12f of their own at their leaf's buffer, fed from the leaf's own feed net. Hung on that net without a buffer, they met the skew but their clock pins saw 139 ps against 60 ps.
     - Sign-off of the second round at commit 71d92ab (runs/eco_trim.rst): port register skew and clock pin slew pass at every corner.
   * - C10
     - Every repair on estimated nets was undone by the route that followed: the first round's +0.2 ps became -25.4 ps, and the second round's +13.6 ps, read on the extracted parasitics of all unchanged nets, became -21.4 ps and then -17.9 ps. A route of only the changed nets, which would keep the others' parasitics, stops with DRT-1231 on u_bank_ctrl_5.write_data_q[116]/SE, also with the local nets beside every changed pin rerouted; a full route after a stopped one in the same session stays at 1,845 shorts.
     - serious
     - The loss came from the repair, not the route: the repair estimates every net that it touches, the nets of the cells it resizes too, and the estimates run far short of the extraction on long nets (+56 ps against -24 ps on the worst paths with every net estimated). With the extraction read back for every net whose pins did not change, v3's +13.6 ps reads -19.6 ps. The second round now reads the extraction back after each repair and repairs again until setup and hold keep 10 ps on it (+10.7 ps after three passes), and routes the changed nets together with every other net of their cells, which passes pin access, among the kept wires of all other nets.
     - Sign-off of the second round at commits 3101330 and 1668bb0 (runs/eco_trim.rst): setup met at every corner in both modes.
   * - C11
     - Twenty of tile 4's digest inputs, among bits 196 to 255, reached 0.20 to 0.24 ns against the pins' 80 ps. Their drivers stood about 100 um below the pins, since the channel beside them has no rows, and a buffer asked for 2 um from a pin was legalized 100 um below it.
     - serious
     - The drivers were the ends of chains of hold buffers, wire buffers and inverters (60 cells) that the base flow had put into those 20 bits of the hop from tile 3 to tile 4. The hop needs no cell: each tile's digest output faces the next tile's input across the 8 um channel, and the hops without a chain have 63 to 74 ps of hold slack. The second round joins each chained pin straight to tile 3's output and removes the chain, and stops if any such pin keeps less than 30 ps of hold slack (49.0 ps worst).
     - Sign-off of the second round at commits 3101330 and 1668bb0 (runs/eco_trim.rst): no tile input over its limit.
   * - C12
     - After the second round's route of commit 3101330, two cell inputs reached 0.3354 ns and 0.3264 ns against 0.32 ns at SS, at the far ends of nets of 146 and 211 um; one was at 0.307 ns on the first round's layout already. The repair judges such a net by its driver, and a net routed again moves its far-end slew by several per cent.
     - minor
     - The round buffers halfway any pin over 85% of the limit on the read-back extraction (six pins).
     - Sign-off at commit 1668bb0 (runs/eco_trim.rst): no pin over its slew limit.
   * - C13
     - Hold at the top is met by 0.6 to 0.8 ps at FF, on the scan hop between two of the digest port registers, since the second round routes the clock leaves of the cells on changed nets again and their arrivals move by up to 12 ps. Keeping those clock wires, or the wires of cells that changed flavour only, stopped the route with DRT-1231 on u_bank_ctrl_5.write_data_q[116]/SE.
     - minor
     - None yet: the hold aim of +3 ps is not reached. A hold margin for the leaves that the route moves, or the reason for that pin's lost access point, is the next step.
     - runs/eco_trim.rst, and the release run at commit 4355cf9 (runs/release_run.rst), which gives the same +0.6 ps. Open as an aim; hold is met.
   * - C14
     - The closure asks for ``make signoff`` from an empty build within about five hours. The empty-build run at commit fb29170 took about five and a half, with one stop and restart and a detailed route of the top of 49 minutes (runs/signoff_clean.rst).
     - minor
     - No change to the flow: the tile's sign-off already runs beside the top's flow, and every stage's thread count is pinned. Run from a clean checkout on an otherwise idle machine, the same stages need 4 hours 30 minutes, the top's detailed route 29 minutes with the same result.
     - The release run at commit 4355cf9 (runs/release_run.rst): every stage repeated its earlier result, and both levels pass sign-off and their release bars.

Release 1.1 review
------------------

These cases were found by reading release 1.0's run records against its flow, before the top's flow was changed for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Only bus_index had the operand bus multicycle path, while the words that the bus carries are held as long as bus_index. Their paths ran at one cycle across about 400 um, and the flow's routed top missed setup by 86.6 ps on u_command_crossing.point[42] into tile 7 (runs/array_reflow.rst).
     - serious
     - The held words (433 flops of the command crossing and array_control) take the same two-cycle setup in every stage, at sign-off and in flat timing. The proof rests on a tile giving no result before it has taken its configuration beat, which the tile's operand link proof covers on sumcheck_tile and the words proof derives from it, with scan_mode held at one value.
     - make operand-bus-proof, with its tile proof, and make operand-bus-check, each seen failing on a bad input; the top's global route in runs/release_1_1.rst, where no held word is among the worst paths.
   * - R2
     - The flow's wire estimates ran short of the extraction on long nets (+56 ps estimated against -24 ps extracted, C10), so every repair before detailed route worked on the wrong delays. On the tile, placement estimates are 30% short in resistance at every length, because the kit's average figures leave out the vias, which carry more than half of the extracted resistance.
     - serious
     - The top's flow takes per-layer and average wire RC fitted to the tile's extraction (doc/plan.rst, Wire parasitics). The tile keeps the kit's figures, because it is signed off with +28.7 ps of setup and its global route estimates are within 0.5 ps of the extraction on average.
     - make wire-rc and make grt-slack (runs/wire_rc_correlation.rst), and the top's global route against its extraction in runs/release_1_1.rst.
   * - R3
     - set_layer_rc also writes each layer's sheet resistance into the database, and the drop analysis reads it there, so the fitted figures would have moved the IR results of the final databases (M2 from 0.832 to 0.693 ohm a square).
     - moderate
     - The top's final stage sources the kit's figures again before it extracts and analyses the grid.
     - runs/wire_rc_correlation.rst, and the IR figures of runs/release_1_1.rst.
   * - R4
     - The flow's timing repair spent its passes on scan_en's setup paths at the core period (-38 ps at global route in runs/array_reflow.rst), which sign-off never times, since it holds scan_en constant in func and capture mode.
     - minor
     - The top's flow constraints leave scan_en's setup paths out, as the closing ECO already did. Its hold budget stays.
     - The tree stage of runs/release_1_1.rst.
   * - R5
     - Capture mode (scan_mode high, scan_en low) was not timed, so the reset bypass and the clock gates' test enables, which switch only there, had no hold check.
     - moderate
     - Both levels have a capture mode at 10 ns with the shift budgets. A capture cycle pulses one clock, so paths between clk and hclk keep their functional bound without a hold check (doc/integration.rst, Capture).
     - Sign-off in all three modes, flat timing and the timing reports in runs/release_1_1.rst.
   * - R6
     - The stage digests covered only the files that a flow variable names, so a change to the top's functional or multicycle constraints, which its flow SDC sources, reran no stage.
     - moderate
     - The digest also counts every project file that a counted file sources from the checkout.
     - The tile's digests are unchanged by the fix, and the top's stages ran from synthesis in runs/release_1_1.rst.
   * - R7
     - Release 1.0's make signoff ran twice as slowly on another host of the same kind and did not reach the top's sign-off in seven hours, with two closing ECO rounds that route about 12,000 nets again.
     - moderate
     - The tile's flow runs on twelve threads while the top waits for it, and one closing ECO stage takes the place of the two rounds.
     - The timeline of runs/release_1_1.rst.

Release 1.1 run
---------------

These cases were found in release 1.1's own run (runs/release_1_1.rst) and in reading its reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R8
     - The closing ECO's detailed route stopped with DRT-1231 (a pin without an access point) on u_bank_ctrl_6.write_data_q[13]/SI in its third pass, a flop whose clock and scan enable nets were routed again while its D, SI and QN wires were kept. The router stops the whole session, so the stage wrote no database, and the release 1.1 run ended there.
     - serious
     - The stage collects the pins that the router names from its log and routes again from the database saved at the start of the route, with the wires of every net of those pins' cells taken off and their guides kept, twice at most (flow/sumcheck_array/eco_route.tcl).
     - The resumed release run: the first route stopped on the same pin, the second routed clean with 0 violations in 30 minutes.
   * - R9
     - The top's sign-off setup is +9.1 ps at SS, under the release's +10 ps target. The worst path runs from u_bank_ctrl_3.eval_mode through a BUFx6f with 62 loads into tile 3's opnd_in_data[83]. The ECO read it at +13.1 ps before its route with the changed nets estimated by the tile's wire fit, which gives the top's long nets too little capacitance (R2).
     - moderate
     - None in release 1.1. After it, the ECO estimates its changed nets with the fit to the top's own extraction and ends its repair passes at +14 ps; through the full make signoff on release 1.1's routed top, sign-off read +11.4 ps (run A) and +13.7 ps (run B) of setup at SS.
     - The top's sign-off in runs/release_1_1.rst, and runs A and B in runs/eco_own_fit.rst.
   * - R10
     - The top's worst signal slew, 305.2 ps at _59249_/B1 against the 320 ps limit, is 4.6% under it, short of the 5% target. The ECO's halfway buffers act only on pins above 85% of the limit in its own estimate, and this pin was under that before the route.
     - minor
     - None in release 1.1. The ECO after the release (R9) left every signal pin's slew at least 24% under its limit in runs A and B.
     - The electrical check of the top's sign-off in runs/release_1_1.rst and in runs A and B of runs/eco_own_fit.rst.
   * - R11
     - The README named a tag release-1.0 that the repository did not hold, so release 1.0 could not be built from its tag as the README said.
     - minor
     - The tag release-1.0 now marks commit a41c90b, which records the run of commit 4355cf9 and changes no input of that run.
     - git tag -l; the release-1.0 column of the README.

After release 1.1
-----------------

These cases were found in the two runs of the closing ECO with the top's own wire fit (runs/eco_own_fit.rst) and in reading their reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R12
     - In run A, flat timing read +0.7 ps of hold at FF in every mode, under the +3 ps target, from tile 0's opnd_out_data[13] into u_bank_ctrl_0.capture_data[13], while sign-off read +5.0 ps on the same path. The ECO's first setup pass had removed five buffers on that path and its hold passes left the register at +4.1 ps in their estimate, which times the tile by its view; the tile's own netlist and clock tree give this path 4.3 ps less hold than the view.
     - moderate
     - The ECO's repair ends by putting an HB1xp67 in front of every register that captures a tile output with under 10 ps of hold in its estimate and at least 100 ps of setup (commit f289f95).
     - Run B: one cell placed, the register off the worst paths, flat hold +5.8 ps at FF in every mode.
   * - R13
     - The ECO's route stopped with DRT-1231 twice in run A, on flops whose wires it had not changed (u_round_sum_tree.level1[116]/SI, u_bank_ctrl_4.fetch[8]/SI). With two retries, a third stop would have ended the stage without a database after about 1.5 hours.
     - moderate
     - A third retry routes from the saved start with the wires of every routed net taken off and their guides kept; it first checks that every such net has a guide (commit 78b0ff7).
     - Not covered by a run: neither run A nor run B stopped a third time, so the third retry has not been run.
   * - R14
     - The top's global route is optimistic by 20.4 ps on average on its 100 worst paths, and a wire fit to the top's own extraction leaves 17.9 ps. The shortfall is in the data paths of long buses that run side by side, whose capacitance the estimate gives 30% to 40% short; coupling is 63% of the extracted capacitance of the top's long nets, and no per-layer figure expresses one net's neighbours.
     - moderate
     - None: the flow's 10 ps setup margin at global route covers about half of it and the closing ECO the rest. The correlation aim stays listed in tb/pending.
     - make grt-slack's split of each endpoint's change into data path, start and capture clock (runs/eco_own_fit.rst), and make wire-rc on the top's databases.

Tile reset fix
--------------

These cases were found in the run of ``make signoff`` at the tile's reset fix and the shift-mode timing of scan_en (runs/tile_reset_scan_enable.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R15
     - With scan_en free in shift mode, the top's crossing check traced the flops' functional inputs in shift mode and found 426 paths from rst_n and hresetn that no entry listed: the reset bypass takes both pins past the synchronizers, whose entries named shift mode on the ground that the scan flops then take only their scan inputs.
     - minor
     - The bypass entry names shift and capture mode, and the synchronizer entries functional mode only (commit bc1ad50).
     - The top's crossing check on that run's layout, and its sign-off at bc1ad50 (13 of 13 items).
   * - R16
     - The top's port-skew limit (44.65 ps) was missed by one register, u_round_sum_tree.level1[5], whose clock arrived 118.6 ps after the mean at SS. The flow's tree hangs its leaf buffer, with another leaf and a dummy load, on clkbuf_5_9_0_clk 60 um away, whose edge reaches them at about 250 ps; every leaf near them arrives as late or about 30 ps early. The closing ECO moved a late port register only to a leaf within 10 ps of the mean, found none in reach, and left it.
     - major
     - The closing ECO moves a port register beyond the limit, with no such leaf in reach, to the nearest leaf with room within 80 um at which its timed arrival lies within 80% of the limit of the mean, under the same clock source (commit 82f2db8): level1[5] moved 10 um, to 29.5 ps before the mean.
     - The top's sign-off at 82f2db8: port skew 39.95 ps, SIGNOFF PASS (runs/tile_reset_scan_enable.rst).
