Verification
============

The array is verified at its ports by a self-checking testbench, ``sumcheck_array_tb``, written from the Interface document, and the tile also has a bench of its own at its ports, ``sumcheck_tile_tb``.
It drives the AHB-Lite register port, the two AXI4-Stream ports and the digest feedthrough, and it checks every result against its own model of the field arithmetic, the banks and the round protocol.
A Python reference model in ``model/`` is kept beside it and supplies the golden cases in ``tests/cases/``.

Reference model
---------------

``model/sumcheck_model.py`` holds the field arithmetic over p = 2^31 - 1, the equality factors, the evaluation and fold passes, the load and unload order, and the core state over a whole job.
Its self-test proves random layers end to end as a host would, with the tile variables bound by the reload into one tile, and compares the final claim with the multilinear extensions of A and B:

.. code-block:: sh

   python3 model/sumcheck_model.py --selftest

``model/gen_cases.py`` writes the golden cases.
Each file lists, one 32-bit hex word a line, the layer (n, t, mask, load and unload words), the point, the load words in stream order, then the challenge and q(0), q(1), q(2) of every round, and the unloaded words as the port must show them.
Run it again after you change the model, and commit the files it writes.

Testbench
---------

The bench is built with Verilator, with the RTL files followed by ``tb/sumcheck_tb_pkg.sv`` and the other bench files, and it runs from the repository root:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module sumcheck_array_tb <RTL files> <bench files>
   obj_dir/Vsumcheck_array_tb +test=random +seed=1 +period_ns=0.893

The SRAM and clock-gate cells come from the ASAP7 kit.
Note that the kit's fakeram model ORs each write into the old word, so you must simulate with a copy that writes plainly.

``+period_ns`` sets the clk period.
hclk runs at 2.0 ns from a phase offset of 0.314 ns, so the two clocks drift through every relative phase.
A run prints a line for each job or phase, and its last line is ``BENCH PASS``, or ``BENCH FAIL`` with the first error.
It stops after ten errors, and a watchdog ends it after 120,000 clk cycles (20,000 for the virus run).

=======================  ============================================================================
File                     Contents
=======================  ============================================================================
sumcheck_tb_pkg.sv       Field arithmetic, the array model (banks, round, loaded flag), the host model
ahb_manager.sv           AHB-Lite manager with pipelined transfers and wait states of another subordinate
ahb_checker.sv           hreadyout and hresp rules
axis_source.sv           Load source with random gaps on s_axis_tvalid
axis_sink.sv             Unload sink with random stalls on m_axis_tready
digest_checker.sv        Digest driver and cycle-exact check of data and valid
reset_port_checker.sv    Stream ports during core reset
sumcheck_array_tb.sv     Clocks, resets, scan mode, register image, command checks and the runs
=======================  ============================================================================

Every run applies these checks:

- Q0 to Q2 after each EVAL, and every unloaded word, against the model.
- Q0 to Q2 unchanged after every other command, after a command refused with ERROR or sequence_error, and after a command abandoned by rst_n.
- The host check that q(0) and q(1), weighted by the host's own factor of z(i - 1), reproduce the previous claim.
- Every defined STATUS bit after each command: tlast_error as the last LOAD left it, aborted clear, and loaded and round unchanged by a refused command.
- Busy in the STATUS read that follows each command write. While busy, bits 3, 4, 8 and 15:12 show either all their old values or all their new ones, and never the old ones again once the new ones have appeared.
- sequence_error predicted for every command from SIZE and from both counts of RANGE (zero or above 256).
- PASS_CYCLES not above the cycles that the command took.
- Bit 31 zero and values reduced in every unload slot, and zero in the unused half of an odd last beat.
- m_axis_tlast on the last unload beat only, beats held until taken, and no new beat in the cycle after a beat that was taken in its first cycle.
- No wait state on an OKAY response except the one of a COMMAND write, and the two-cycle ERROR response.
- s_axis_tready and m_axis_tvalid low during core reset, s_axis_tready low with no load running, and m_axis_tvalid low with no unload running.
- digest_out_data and digest_out_valid in every cycle, as described below.

The digest check follows the ten registers of the path.
digest_out_valid must equal digest_in_valid of ten cycles before when each register was out of reset as it took the value, and must be low otherwise.
A port register sees rst_n two clk edges late through the synchronizer, and a tile register three, because of the tile's own reset register.
In scan mode both see the pin at once.
The check is therefore exact in every cycle, including the cycles around a reset.

The bench moves rst_n 0.05 ns after a clk edge and never on one, because in scan mode the pin reaches the flops without a synchronizer.

Runs
----

The runs are selected by plusargs.
The cycle counts are clk cycles at 0.893 ns.

==============================  ========  ==================================================================
Plusargs                        Cycles    Coverage
==============================  ========  ==================================================================
+test=random +seed=1            11,900    Full-size layer (n = 9, eight tiles, random t), every round, an
                                          unload after a random round, then a random smaller layer
+test=random +seed=2            8,200     The same with another seed
+test=sizes                     23,100    Every local variable count from 1 to 9 with random masks, then a
                                          layer with n = 8 and t = 3 loaded twice, with bit 10 of z(10)
                                          cleared and then set
+test=masks                     5,500     One, two, three and eight tiles, odd word totals, and the reload of
                                          the eight final values into one tile as n = 3, t = 0, with the final
                                          claim checked against the multilinear extensions
+test=golden                    3,900     The golden cases, compared exactly
+test=backpressure              5,000     Gaps on s_axis_tvalid, stalls on m_axis_tready, and the edge input
                                          values, with every fold unloaded
+test=digest                    1,500     Random digest data and valid through jobs and both resets
+test=errors                    5,900     Register fields, unlisted addresses, writes and reads of every
                                          hsize, BUSY and IDLE, command codes, sequence errors before and
                                          after a load, every command refused for its counts or size in the
                                          middle of a layer, writes while busy and in core reset, misplaced
                                          s_axis_tlast, EVAL at once after a short LOAD
+test=resets                    23,700    Each reset alone during LOAD, EVAL, FOLD and UNLOAD, while idle
                                          after one and two commands, accesses in the first cycle after
                                          each reset, hresetn during a long pass, reload without rewriting
                                          z, a restart from the load, and three jobs in scan mode with
                                          rst_n during a FOLD and hresetn while idle
+test=reset_sweep               62,400    rst_n, hresetn and both at their minimum lengths, at every clk
                                          cycle of a FOLD handshake, each followed by a checked command
+test=virus                     15,200    Sustained workload for power and throughput
==============================  ========  ==================================================================

The edge input values, used wherever a job asks for them, are 0, p - 1, 2^31 - 1 and slots with bit 31 set.
One pair in five also gets A or B entries for which 2 A(1) - A(0), or 2 (A(1) - A(0)) in the fold, is -2^30, so that the subtraction borrows through bits 0 to 29.

Scan mode is entered and left with both resets asserted, so that no reset path glitches, and scan_en stays low.

All runs together take about 3 seconds on RTL.

Sustained workload
------------------

The virus run loads a full-size layer (n = 9, every tile active, random operands) at one beat a cycle, runs all nine rounds and then round 1 twice more from a reload.
The digest input toggles every bit and its valid in every cycle, and m_axis_tready stays high.
It fails if the full-rate load is held back in any cycle.
It prints these figures:

============================  =====================================================================
Figure                        Meaning
============================  =====================================================================
lane_cycles_per_pair          8 lanes times the PASS_CYCLES of round 1's EVAL and FOLD, over 2048
                              pairs
eval_window_start_ns          40 clk cycles after round 1's EVAL starts
eval_window_end_ns            40 clk cycles before it ends
fold_window_start_ns          The same for round 1's FOLD
fold_window_end_ns
cycles                        clk cycles of the run
============================  =====================================================================

A pass is taken to start three clk cycles after its command write, and to last PASS_CYCLES.
You can use either window for power, since both are steady.

Readings of the specification
-----------------------------

Where the Interface document leaves a result open, the bench does not check it:

- After rst_n alone in the middle of a FOLD handshake, the bench accepts either the completed fold or an abandoned command, and after hresetn alone either the fold or none, but never two folds.
- The unload is held only to its ceiling of one beat every other cycle, not to a rate.
- PASS_CYCLES is compared only with the time that the command took, and not between masks that differ only in which tiles are active.

Tile bench
----------

``tb/tile/sumcheck_tile_tb.sv`` drives one sumcheck_tile directly, in the ways that the array never does, and checks every result beat against a field model of its own built from the Interface formulas.
Each of its two runs (``+seed=1`` and ``+seed=2``) takes under half a second:

- resets of 1 to 8 cycles with digest_in_valid held high, in and out of scan mode;
- one n = 9 job run five times, with ready always high, with random ready and input gaps, with stalls of 16 to 160 cycles, with a receiver that raises ready only after valid, and with a reset in the middle of a stalled fold; every rerun must give exactly the beats of the first;
- setups with gaps of 0 to 12 cycles between the beats, cut short by a reset or replaced before any pass, over several (n, t) shapes;
- n = 1 to 9 under random back-pressure;
- resets of 1 and 10 cycles after a whole job, with opnd_in_ready checked low from the second reset cycle to the cycle in which rst_n rises, and a setup offered in that cycle whose round 1 sums are checked.

The sign-off configuration of the tile lists it as an extra bench, so it counts in the mutant check, but not in the bench check or at a release.

Command latency bench
---------------------

``tests/command_latency_tb.sv`` checks at the array's ports the command latency that the Interface gives (Commands): s_axis_tready high at the ninth clk edge after the hclk edge that ends a LOAD's COMMAND write wait state, and m_axis_tvalid high at the fourteenth for an UNLOAD of two or more words.
Its one run (``+commands=24``) writes 24 LOADs and 24 UNLOADs, every other UNLOAD after an EVAL and a FOLD, with gaps of 0 to 6 hclk cycles before each write, so that the first clk edge after the wait state's end comes 0.002 to 0.893 ns after it (the latter where a clk edge falls on that hclk edge), and checks all 48 latencies; it takes under 0.1 s.
Each of its UNLOADs moves four words (n = 2, two tiles); it writes no single-word UNLOAD, which the Interface puts at the thirteenth edge, so that figure is not checked in CI (it was seen in one run of a copy of the bench set to one tile and an unload count of 1, runs/command_latency.rst).
The array bench is unchanged since release 1.0, so this check is a bench of its own.
``make command-latency`` (``scripts/command_latency.sh``) builds it with Verilator and runs it; CI and ``make own-checks`` run it, and the sign-off configuration of the array lists it as an extra bench, so it counts in the mutant check, but not in the bench check or at a release.
``make scripts-fail`` runs it on a command crossing that starts a command two clk edges after its copy instead of three, where every LOAD and UNLOAD comes one edge early.
Reasoning on the crossing's timing (plan, Clocks, resets and modes) shows that such a crossing still cancels every start that an hresetn cutting the write must cancel: while clk's period is at most half of hclk's, the core side's synchronizer takes hresetn at least one clk edge before a copy that finds the registers cleared, and the start is then cancelled even two edges after the copy. The latency is the one output known to show it.

Surviving mutants
-----------------

The mutant check passes its bars at both levels (the tile at commit ac8a50a, and with the tile bench at the commit that added it; the array at commit 0e606c2, and with the command latency bench at commit 8e801eb, 30 of 30 and 19 of 20 caught in CI, runs/command_latency.rst).
The mutants below survive.
Each was traced by reading the RTL at the mutant's place.

=========================================  ====================================================================
Mutant                                     Why no bench shows it
=========================================  ====================================================================
bank_controller.sv:193, reset of           The stale opnd_in_valid lasts one cycle and always falls on the
opnd_in_valid stuck off                    cycle in which the tile is itself in reset
product_lane.sv:186, m0_hold enable        The tile's mutant check proves it changes no output; in the array's
stuck on                                   check that proof does not finish in time, so it stays a survivor
eq_factor_pipeline.sv:92, write enable of  The stray write to bit 10 of z(10) is always overwritten by the
one bit of z(10)                           third point beat of the setup, and z(10) is read before that only
                                           in a fold with n of 11 or more, which the specification excludes
=========================================  ====================================================================

The tile bench catches the two survivors of the array's bench in skid_buffer.sv (the output buffer's free flag, by the receiver that waits for valid) and in digest_feedthrough.sv (the reset of the digest valid).

Operand bus assertion
---------------------

The functional constraints give the path from array_control's bus_index to the tiles' operand inputs two cycles (Shandur-SC sumcheck prover array, Operand bus multicycle path).
``tests/operand_bus_checker.sv`` asserts what that rests on: at every bus beat that a tile takes, bus_index holds the value of the cycle before.
``make operand-bus-check`` (``scripts/operand_bus_check.sh``) binds it into every bank controller, builds the array bench with Verilator's assertions on, and runs the eleven runs of the design file; it fails on any assertion, on a run without ``BENCH PASS``, or when no run takes a bus beat.
The bench itself cannot reach inside the design, so the assertion sits in this check and not in the bench.
``make scripts-fail`` runs it on a bank controller whose valid register offers the bus beat without waiting for bus_index, and every run stops on the assertion.
CI runs the check over the bench's runs, and the proof below covers every input.

The same checker asserts two more things at every beat and result of those runs.
At every bus beat, the held words of the bus (listed under Operand bus proof) hold the values of the cycle before.
At every result that a tile gives, the bank controller is not in the cycle of op_start, and in an evaluation or fold its tile has already taken the configuration beat.
The second is the tiles' protocol that the proof of the held words rests on, which the tile's own proof (below) covers for every input.
The check also fails when no tile gives a result.
``make scripts-fail`` runs it on an array_control that steps the round as a fold starts rather than as it ends, where every run stops on the held-word assertion, and on a tile that repeats its round sums without end, where every run stops on the result assertion.
The eleven runs with all three assertions took 34 seconds.

Operand bus proof
-----------------

``make operand-bus-proof`` (``scripts/operand_bus_proof.sh``, ``formal/``) proves the same property for all time in all eight bank controllers with SymbiYosys.
At every clock edge where a tile takes a bus beat (core reset high, ``opnd_in_valid && opnd_in_ready && need_bus``), bus_index equals its value in the cycle before.

The model is the real top, read from the design's own sources with read_slang.
Only array_control, the bank controllers and their bank_ram wrappers are kept.
The tiles, the SRAM macros, the register port, the command crossing, the load and unload streams, the round sum tree, the digest registers and the core reset synchronizer are black boxes whose outputs are cut free in every cycle.
A cut only makes inputs freer, so the proof holds for any tile behaviour, any SRAM read data and any command sequence.
The only assumption is that the core reset is low in the first cycle; it is free after that, so a reset of any length at any time is covered, and flops without a reset start from any value.

The property is proven by PDR (abc pdr) and again by k-induction (smtbmc with z3, depth 8), whose eleven strengthening invariants are proven with it, never assumed.
A cover task shows every tile taking the last point beat of a load, so the proof is not vacuous.
The three tasks take about 30 seconds, and CI runs them with the tasks below.
On the bank controller that offers the next beat without comparing bus_index, the proof fails with a five-cycle counterexample (``make scripts-fail``).

A second property covers the held words of the bus, the registers other than bus_index whose values reach the tiles' operand inputs through the bank controllers' bus mux:

===========================================================================  ===============================================
Registers                                                                    Written
===========================================================================  ===============================================
``u_command_crossing.point``, ``challenge``, ``local_vars``, ``tile_vars``   when the command crossing copies a command,
                                                                             only while the array is idle
``u_array_control.op_load``, ``op_eval``, ``rank``                           in the cycle that the array takes a command
``u_array_control.round``                                                    at the end of a load or fold, and at reset
===========================================================================  ===============================================

At every bus beat that a tile takes, each of them equals its value in the cycle before.
The words tasks keep the command crossing in the model, with its reset synchronizers cut free.
SymbiYosys steps every register on one clock, so the crossing's hclk side runs at the core clock's rate in the model.
Its request into the core stays as free as in silicon, because the register port's command write and the host reset are free inputs.
The bank controllers' mode registers and beat count also reach the operand inputs, as the mux select, but a mode register takes its value in the cycle before the first beat, so they are not held words.

With the tiles cut free the property is false.
PDR finds a 27-cycle counterexample: a tile gives a result in the cycle of op_start that it was never asked for, the controller counts it as the only result of a one-pair fold, the fold ends and steps round, and the tile then takes the still-offered configuration beat one cycle later.
The words tasks therefore need the tiles' result protocol: with the core reset high, a tile gives no result in the cycle of op_start, nor in an evaluation or fold before it has taken the configuration beat.
They take it from the operand link proof below, and prove the protocol itself as ``no_result_before_config`` in every bank controller.

The words task proves the property by k-induction (smtbmc with z3, depth 8) with the bus_index task's invariants and further ones, all proven with it.
The bus is used only while array_control is in RUN, and an evaluation or fold that has a result, or is done, has taken its configuration beat.
Outside a running evaluation or fold, and before its configuration beat, no result is owed on the link; after it, the results owed and the results captured add up to two for an evaluation and to the copied word count for a fold.
The word count equals 2^(local_vars - round) while a command runs, and a start is on its way from the command crossing only while the crossing runs a command and the array is idle.
PDR gave no answer within 15 minutes on a first form of the harness, so the held words are left to k-induction.
The words cover task (depth 26) shows every tile taking the configuration beat of an evaluation or fold, at step 24.
In the run of ``make operand-bus-proof`` at commit 874a6e1 the words task took 10 seconds and its cover task 266 seconds, and the whole target, with the operand link proof below, about 6 minutes.
The words tasks also assume that scan_mode holds its value.
A scan_mode that changes while the core runs could reset a bank controller without its tile, whose stale results would then break the protocol, so the proof covers functional operation and scan with the mode pin held.
On a command crossing that copies a command whenever one is requested, even while the array runs, the words task fails in its base case (``make scripts-fail``).

Operand link proof
------------------

The operand link proof (``formal/operand_link.sby``, run first by ``make operand-bus-proof``) shows the tiles' side of that protocol on sumcheck_tile itself.
A monitor of the tile's operand link ports, ``formal/operand_link_monitor.sv``, counts the results owed:

=============================================  ==============================================
Event on the link                              Results owed
=============================================  ==============================================
Configuration beat taken, PASS_EVAL            plus 2
Configuration beat taken, PASS_FOLD            plus 2^(locals - round), as the tile decodes it
Configuration beat taken, any other pass       unchanged
Result taken (opnd_out_valid, opnd_out_ready)  minus 1
Tile in reset                                  set to 0
=============================================  ==============================================

The monitor follows the tile's own reset, which lags rst_n by a cycle unless scan_mode is high.
It makes two claims from the first reset on.
The tile raises opnd_out_valid only while a result is owed (``result_when_owed``), and the link offers a configuration beat only while none is owed (``config_when_owed_none``).

The same module sits in both jobs.
On the tile the first claim is asserted and the second assumed, and in the words tasks, bound into every bank controller on the nets of its tile's ports, the reverse.
Proving each side under the other is sound here.
The tile's opnd_out_valid and the count are registers, so the first claim at a clock edge depends only on the link's beats before it, and the link can always satisfy the second claim by holding its beat back.
A first cycle in which either claim fails would thus contradict one of the two proofs.

The tile job reads the tile's own sources (designs/sumcheck_tile.json) with read_slang.
mersenne_multiplier, mersenne_adder, eq_factor_pipeline and digest_feedthrough are black boxes cut to free outputs, so tables_ready and every value are free.
The lane's clock gate is read with the kit cell's behavioural model (``tests/icg_model.sv``), and the job runs with multiclock on and a free clock, so the lane's registers step only when their gate is open.
scan_en and scan_mode are free.
The proof is by k-induction (smtbmc with z3, depth 4), with seven strengthening invariants proven with it.
The main one states that the count covers every result that the tile holds or can still make, counting configuration beats in the input buffer, the sequencer's pass (two results in an evaluation, the pairs left and those in the lane in a fold) and the result buffer.
PDR gave no answer within 8 minutes, so the tile is left to k-induction.
The cover task (depth 28, with the clock toggling in every step and the scan pins low) shows the tile giving the last result of an evaluation at step 15 and of a fold at step 27.
In the same run the proof took 13 seconds and its cover task 49 seconds.
On a tile whose result buffer is never reset, the proof fails at step 1 of its base case on ``result_when_owed`` (``make scripts-fail``).

Not covered
-----------

- The held words with a scan_mode that changes while the core runs, and the kit's clock gate beyond its behavioural model in the operand link proof.
- The saturation of PASS_CYCLES at 65,535 cycles.
- Scan shift in the benches; the chains are flushed by the scan shift script on the gate-level netlists.
- The tile bench's own checks of its reruns against the first run were never seen to fail alone, since every fault tried broke the model check first.
- The tile bench allows a pass 128 cycles beyond full rate, and the first evaluation after a setup takes 2,137 cycles against its limit of 2,176.
- Load and unload counts that leave words of the bank unwritten by the job, apart from reading back a load.
- Writes and reads at addresses that are not word aligned.
- A change of SIZE or POINT between the LOAD of a layer and its rounds.
- Clock frequencies other than the given clk period, and clock stops.
