Closing ECO, second round
=========================

The closing ECO's first round (eco_close.tcl, in the make signoff run of runs/signoff_clean.rst)
left the top at -25.4 ps of setup at SS, 20 of tile 4's digest inputs at up to 0.2435 ns against
their 80 ps, one cell input at 0.323 ns and one port register 45.1 ps after the mean.
Its second round (``make array-eco-trim``, flow/sumcheck_array/eco_trim.tcl) reads the first
round's routed database with the parasitics that the flow's final report extracted from it.
Those parasitics give the same timing as sign-off's own extraction: -25.4 ps of setup and a TNS
of -382 ps on both, read with the func constraints in one session each (the flow's SPEF and
sign-off's SS and FF SPEF on the same database).
Every run below started from that database, on fourteen threads, on 27 December 2026 (UTC).

How sign-off measures port register skew
----------------------------------------

The first round aimed its clock buffers at the mean arrival of the port registers.
Sign-off's per-sink arrivals in its timing folder (the ``sink`` rows of its session's table) show
that its mean is that of all 5,709 sinks of clk, 466.7 ps, and that an arrival is the mean of the
early and the late arrival at SS: for u_bank_ctrl_7.write_data_q[2] the early arrival is 472.4 ps
and the late 551.1 ps, and sign-off reports 511.8 ps.
The second round measures both so; its figures on the first round's layout are sign-off's to the
tenth of a picosecond (466.1 ps against 466.7 ps for the mean, where the round counts 1,045 port
registers and sign-off 1,043).

Runs
----

=====================================  ========  =====================================================
Run                                    Commit    Result
=====================================  ========  =====================================================
repair only, in session                e3fbf51   setup -25.4 to +13.6 ps, hold +10.7 ps, every slew
                                                 miss cleared (place24079/A by a buffer halfway),
                                                 326 cells and 711 nets changed
route of the changed nets alone        (work)    stopped after 8 minutes with DRT-1231:
                                                 u_bank_ctrl_5.write_data_q[116]/SE has no access
                                                 point; a full route in the same session then stayed
                                                 at 1,845 shorts from its fifth pass to its 64th
v1: full route along the guides        e3fbf51   41 minutes, no violation; sign-off below
route of the changed nets and of       (work)    the same DRT-1231 on the same pin, 8 minutes into
21,242 local nets beside their pins              the first pass (9,518 longer nets kept their wires)
v3: tile input buffers, own clock      71d92ab   in session as v1 (+13.6 ps, hold +10.7 ps), 319
buffer for the late port registers,              cells and 709 nets changed; full route 41 minutes,
full route along the guides                      no violation; sign-off below
route of the changed nets and of       (work)    passed the first pass's pin access where the two
every other net of their cells                   routes above had stopped; stopped by hand in its
                                                 second pass, to run v4 in its place
repair only, extraction read back      (work)    v3's +13.6 ps read -19.6 ps with the extraction
after the repair                                 read back for the 51,044 nets whose pins did not
                                                 change; two more repairs, each read back so, gave
                                                 -13.6 ps and then +10.7 ps
v4: digest hops without chains,        3101330   in session +10.7 ps of setup and +10.7 ps of hold
extraction read back after each                  on the read-back extraction; 335 cells and 799 nets
repair, route of the changed nets                changed, 12,047 nets of their cells routed again
and of their cells' nets                         among the kept wires in 29 minutes, no violation;
                                                 sign-off below
repair only, slew repair in each       (work)    the slew repair changed nothing (24 far-end slews
pass, setup margin 20 ps                         that it does not mend); setup read +1.4 ps after
                                                 four passes, against v4's +10.7 ps after three
v4 with the wires kept on the nets     (work)    106 cells changed flavour only, 523 changed nets
of cells that changed flavour only,              and 7,172 of their cells' nets; stopped with
and on clock nets                                DRT-1231 on u_bank_ctrl_5.write_data_q[116]/SE, 40%
                                                 into the first pass
the same with clock nets routed        (work)    7,283 nets of the changed nets' cells, 111 of them
again                                            clock nets; the same DRT-1231, 40% into the first
                                                 pass
v6: v4 with the slew limit at 85%      1668bb0   in session as v4 (+10.7 ps, hold +10.7 ps), six
for the halfway buffers, cells that              pins split halfway; 340 cells (106 of them changed
changed flavour only kept in place               flavour only) and 807 nets changed, 12,057 nets of
                                                 their cells (130 clock nets) routed again in 21
                                                 minutes, no violation; SIGNOFF PASS below
=====================================  ========  =====================================================

Rows marked (work) ran from the working tree between the commits named; their scripts differ from
the committed ones only in the step described.

Why each route lost the repair's gain
-------------------------------------

The repair estimates, from placement, every net that it touches, and it touches the nets of every
cell that it resizes, whose routes do not change.
Those estimates run well short of the extraction on long nets in this layout.
On the first round's database, with every net estimated from placement, the worst paths (the stream
load's word_valid and word_rank into bank controller 0's write data registers, through a select net
of 88 loads) read +56 ps where their extraction gives -24 ps; with the estimator's resistance and
capacitance both scaled by 1.25 they read -20 ps, but the whole top then read -162 ps.
So a repair that resizes cells on a long path sees its own estimates and stops early: v3's +13.6 ps
read -19.6 ps once the extraction was read back for every net whose pins had not changed, and
sign-off gave -17.9 ps after the route.
v4 reads the extraction back after each repair (flow/common/spef_subset.py writes the part of the
first round's SPEF that covers those nets) and repairs again until setup and hold hold on it.
The nets whose pins changed, about 800, stay estimated.

Digest hops
-----------

The base flow gave 20 bits of the digest hop from tile 3 to tile 4 chains of hold buffers, wire
buffers and inverters, 60 cells on the first round's layout (162 on v3's, which added its own
buffers), placed in the rows about 100 um below the tiles, where the channels have none.
The wires from those rows up to tile 4's pins made the slew misses.
The hop needs no cell: each tile's digest output faces the next tile's input at the same height
across the 8 um channel, and the hops without a chain have 63 to 74 ps of hold slack.
v4 joins each chained pin straight to tile 3's output and removes the chain; the worst of the 20
keeps 49.0 ps of hold slack without it, and the round stops if any keeps less than 30 ps.
Tile 4's digest inputs are then driven across the channel as the other tiles' are.

Route
-----

A route of the changed nets alone, among the wires of all others, stopped in its first pass with
DRT-1231 (u_bank_ctrl_5.write_data_q[116]/SE without an access point), and so did one that also took
the wires off the 21,242 local nets beside the changed pins, which kept the clock and scan enable
nets of those cells.
With the wires taken off every net of every cell that a changed net reaches (12,047 nets besides
the 799 changed ones), pin access passed and the route ended with no violation after its passes in
29 minutes on fourteen threads.
The other 38,000 or so signal nets, the clock tree among them, kept their wires, so that their
extraction stays as the repair read it.

v1 at sign-off (commit e3fbf51)
-------------------------------

``signoff run signoff/sumcheck_array.toml -j 14 --record`` on v1's database:
SIGNOFF FAIL, 25 checks passed; open: slack, clocks, electrical; failed: levels and record.

- Setup -21.4 ps at SS in func mode on 32 endpoints (TNS -0.274 ns), worst from the stream load's
  word_valid[0] to bank controller 0's write_data_q[26]: the full route undid the session's
  +13.6 ps, as the first round's route had undone its +0.2 ps.
- Port register skew passed. The six late port registers, hung on the net that feeds their
  leaves' buffers, had clock pin slews of 139 ps against 60 ps at TT (clocks open).
- 20 of tile 4's digest inputs at up to 0.2204 ns at SS: the repair had mended them with buffers
  about 100 um below the pins under placement estimates, and the routed nets came out as slow as
  before.
- levels failed because the tile's own sign-off was running at the same time, so that no finished
  run of the tile's had judged its GDS; record failed on the pending row for the record, which the
  recorded figures made obsolete.
- Hold, DRC, LVS, IR and power passed.

v3 at sign-off (commit 71d92ab)
-------------------------------

The round moved the six late port registers (u_bank_ctrl_6.write_data_q[1], [2], [8] and
u_bank_ctrl_7.write_data_q[2], [6], [29], 42.5 to 45.7 ps after the mean) behind three BUFx12f
at their leaves' buffers, gave 30 tile inputs a buffer of their own, split net24081 halfway, and
repaired slew, setup and hold on the extracted parasitics.
The detailed placer put the buffers asked for 2 um beside tile 4's digest inputs about 100 um
below them: the 8 um channel between tiles 3 and 4 has no rows, and the tiles stand against the
core's top edge.
The route ran from 10:25 to 11:06 beside a CI run, with no violation.

``signoff run signoff/sumcheck_array.toml -j 14 --record`` on its database, after the tile's own
run had finished:

- Setup -17.9 ps at SS in func mode on 19 endpoints (TNS -0.132 ns), worst from
  u_stream_load.word_valid[0] to u_bank_ctrl_0.write_data_q[26]; TT and FF pass.
- 13 of tile 4's digest inputs over their 80 ps: 0.2028 ns at SS, 0.1878 ns at TT, 0.1795 ns at FF.
- Port register skew and clock pin slew pass at every corner in both modes.
- The run read the pending list before its rows for the clock figures and the record were
  removed, so it fails clocks and record on those rows alone ("nothing fails under the pending
  row"); no clock or record item fails.
- With those two rows removed, ``signoff run signoff/sumcheck_array.toml --only clocks,record -j 4
  --out build/signoff_verdict`` passed clocks (16 of 16 items) and ended record in an error, since
  the one check that ran gave no figure to compare; the record check has not been seen to pass on
  this layout.

v4 at sign-off (commit 3101330)
-------------------------------

``make signoff-array SIGNOFF_RECORD=1`` on v4's database, with the pending rows for setup and slew
removed before the run: SIGNOFF FAIL, 28 checks passed; failed: electrical.

- Setup met at every corner in both modes: +1.2 ps at SS in func mode (u_bank_ctrl_0.current_bank
  to u_stream_unload.beat_data[30]), +169.2 ps at TT and +236.7 ps at FF; +379.6 ps at SS in shift
  mode.
- Hold met: +0.8 ps at FF in func mode, on the scan hop from u_digest_in.data_out[71] to
  data_out[70]'s scan input. Those port registers' clock leaves had been routed again as nets of
  cells beside changed nets, and their arrivals moved by up to 12 ps against the first round's
  layout.
- No tile input over its limit: the digest hop from tile 3 to tile 4 is joined straight across the
  channel.
- Two cell inputs over 0.32 ns at SS: _59461_/B1 at 0.3354 ns, on a net that the round had buffered
  211 um from its load, and place24063/A at 0.3264 ns, 146 um from its driver, which was already at
  0.307 ns on the first round's layout. Both pass at TT and FF.
- Port register skew 40.3 ps, clock pin slew 57.1 ps at TT; IR 1.753% (VSS), power 235.6 mW;
  DRC and LVS pass.
- The record check wrote the run's 20 figures to runs/signoff.csv without comparing them.

v6 at sign-off (commit 1668bb0)
-------------------------------

``make signoff-array SIGNOFF_RECORD=1 SIGNOFF_CORES_ARRAY=10`` on v6's database, from 16:32 to 17:01
UTC, beside the power windows' runs (runs/power_windows.rst): **SIGNOFF PASS sumcheck_array, 29
checks passed**, with frozen, antenna, rebuilt, faults and record not applicable
(runs/eco_trim_signoff.txt holds its check lines).
Ten threads in place of the Makefile's fourteen, so that the power runs had cores of their own;
the checks' figures do not depend on the count.

- Setup +2.5 ps at SS in func mode (u_command_crossing.point[203] to u_tile_0/opnd_in_data[81]),
  +170.1 ps at TT and +237.4 ps at FF; +378.5 ps at SS in shift mode.
- Hold +0.6 ps at FF in both modes, on the scan hop from u_digest_in.data_out[71] to data_out[70]'s
  scan input, as in v4 (doc/design_review.rst, C13); +25.5 ps at SS.
- Slew: no pin over its limit; the worst tile input is u_tile_4/opnd_in_data[10] at 62.1 ps
  against 80 ps at SS, and every digest input is under it.
- Port register skew 39.9 ps against 44.65 ps at SS; clock pin slew 57.4 ps against 60 ps at TT.
- IR 1.597% VDD and 1.753% VSS against 2%; power 235.6 mW on the fold window; DRC and LVS pass;
  cell area 6,539.3 um2, 878,213 um of wire.
- The record check wrote the run's 20 figures to runs/signoff.csv.

The margins stay under the aims of +10 ps of setup and +3 ps of hold, and port skew and clock pin
slew under 5% below their limits: the read-back repair ends at +10.7 ps, and the changed nets'
routes and the clock leaves routed again take most of it.

The run's last part (commit 1668bb0)
------------------------------------

``make -k -j 3 own-checks views timing-reports``, as ``make signoff`` runs it, from 17:01 UTC, after
the top's sign-off, beside the tile's release run; ``make power-windows`` ran during the top's
sign-off (runs/power_windows.rst).

- Own scripts: OWN CHECKS PASS. Flat timing passes all four sessions: func setup +3.7 ps and hold
  +22.4 ps at SS, +223.6 ps and +0.6 ps at FF; shift +378.5 ps and +20.3 ps at SS, +624.3 ps and
  +0.6 ps at FF. The operand bus check passed its eleven bench runs and the proof its three tasks.
- IR per tile instance (runs/ir_instances.rst): 1.677% VDD in u_tile_0, 1.369% VSS in u_tile_7,
  against 3%.
- Timing reports: 18 sessions in 643 s, every level, mode and corner met
  (runs/timing_summary.rst).
- Hand-off views: ``make views`` wrote every view of both levels, the top's from the second
  round's database; its README.txt names commit 1668bb0-dirty, since documents were being edited
  in the working tree, while no file that the build reads had changed.
- A first start of the views and timing reports beside the top's sign-off stopped, as it should:
  the views found that sign-off had not yet read the new database, and the timing summary found
  the sign-off netlist written after its first session had started. Both ran again afterwards.

Release bars
------------

``signoff run --release`` ran on both levels on the present databases, each with its own --out,
with nothing in signoff/pending:

- ``signoff run signoff/sumcheck_tile.toml --release -j 4 --out build/release/sumcheck_tile``:
  SIGNOFF PASS sumcheck_tile, 28 checks passed, the record check comparing all 20 figures with
  runs/signoff.csv.
- ``signoff run signoff/sumcheck_array.toml --release -j 8 --out build/release/sumcheck_array``:
  SIGNOFF PASS sumcheck_array, 30 checks passed, the record check comparing all 22 figures with
  runs/signoff.csv.

The release is not cut from these runs: it is to be cut from a ``make signoff`` run from an empty
build, which has not run at this layout.

The run's last part (commit 71d92ab)
------------------------------------

``make -k -j 3 own-checks views timing-reports``, as ``make signoff`` runs it, from 11:53, after the
top's sign-off:

- Own scripts: strip-liberty, xcheck, operand-bus-check (eleven bench runs, no assertion failure),
  operand-bus-proof, ir-instances, check-targets and scan-shift pass; flat-timing fails in func
  mode at SS only: setup -17.9 ps (TNS -131.7 ps), hold +22.4 ps. Func at FF: +218.4 ps and
  +5.8 ps; shift at SS: +374.9 ps and +21.0 ps; shift at FF: +619.4 ps and +5.8 ps. All 1,620
  drivers without parasitics drive nothing.
- IR per tile instance (runs/ir_instances.rst): 1.677% VDD in u_tile_0, 1.369% VSS in u_tile_7,
  against 3%.
- Timing reports: 18 sessions in 1,102 s, summarised in runs/timing_summary.rst.
- ``make scripts-fail`` as a whole, afterwards: every own script failed on its bad input.
- Hand-off views: ``make views`` wrote every view of both levels, from 11:53 to 12:34, the top's
  from the second round's database; its README.txt names commit 71d92ab-dirty, since documents
  were being edited in the working tree, while no file that the build reads had changed.
