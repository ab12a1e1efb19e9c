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
=====================================  ========  =====================================================

Rows marked (work) ran from the working tree between the commits named; their scripts differ from
the committed ones only in the route step described.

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
