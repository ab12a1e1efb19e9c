Release run: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RECORD=1`` ran at commit 4355cf9 in a new clone of the repository, with
``build/`` a link to an empty folder, so that every result of both levels was made again from the
committed files. Release 1.0 is cut from this run. It started at 17:54:59 and ended at 22:25:28
UTC on 27 December 2026 with ``signoff: every level and script passed``: 4 hours 30 minutes on
this 15-core machine, inside the five hours that the closure asks for.
The thread counts are those pinned in the Makefile: four for the tile's flow and sign-off, eight
for the top's synthesis and floorplan, twelve from its global placement to its GDS, fourteen for
both rounds of the closing ECO and for the top's sign-off.

Timeline
--------

=====================================  ==========  ==========
Part                                   Start       End
=====================================  ==========  ==========
tile, synthesis to final               17:55       18:34
tile, ECO with its report and GDS      18:34       18:59
tile, views at three corners           18:59       19:04
tile, sign-off (beside the top)        19:04       19:16
top, synthesis and floorplan           19:04       19:06
top, global placement                  19:06       19:18
top, placement                         19:18       19:20
top, clock tree                        19:20       19:27
top, global route with repair          19:27       19:48
top, detailed route                    19:48       20:18
top, final report and GDS              20:18       20:23
top, closing ECO, first round          20:23       21:04
top, closing ECO, second round         21:04       21:38
top, sign-off                          21:39       21:59
own scripts, views, timing reports     21:59       22:25
=====================================  ==========  ==========

The times are read from the run's stamps and logs. The detailed route of the top took 29 minutes
here against 49 in the empty-build run at commit fb29170 (runs/signoff_clean.rst), with the same
thread count and result; what else ran on the machine during that route is not recorded, and that
run had also been stopped and started again once, so its five and a half hours are not a measure
of the flow.
One deviation from a single command: at 19:48, after the tile's sign-off, the tile's 15 hand-off
files (GDS, abstract, netlist, Liberty and SPEF at three corners, and six constraint files) were
made by ``make`` of those files in the same checkout, in 3.5 minutes; the run's last part found
them up to date. The top's views and both scan chain lists were made by the run itself.

Repetition
----------

Every stage that this run rebuilt gave the result of the runs that the records name, on the same
inputs and thread counts:

- the tile's routed DEF, before and after its ECO, is byte for byte that of the empty-build run at
  commit fb29170, on which the tile's sign-off at e3fbf51 was made;
- the top's placement, clock tree, global and detailed route metrics are those of the run at
  fb29170, and its routed database has the same SHA-1 (c1eef8de9473...);
- the DEF after the closing ECO's first round, and after its second round, is byte for byte that
  of the runs at fb29170 and 1668bb0 (runs/eco_trim.rst); the GDS files differ only in their
  time stamps.

The second round repeated v6 of runs/eco_trim.rst: 340 new, moved or resized cells (106 of them
changed flavour only), 807 changed nets, and 12,057 other nets of their cells routed again among
the kept wires in 24 minutes, with no violation.

Tile
----

``signoff run signoff/sumcheck_tile.toml -j 4 --record``: **SIGNOFF PASS sumcheck_tile**, 26
checks passed; lock had nothing to compare in the clone, which has no locked limits beside it, and
frozen, macros, antenna, rebuilt, levels, faults and record were not applicable. Its 18 figures
equal the recorded ones (runs/signoff.csv is unchanged by the run): setup +28.7 ps at SS, hold
+6.0 ps at FF, 15.656 mW, 26,856 cells after synthesis, 6,619.9 um2 of die, 1.3608e+05 um of wire.

Top
---

``signoff run signoff/sumcheck_array.toml -j 14 --record``: **SIGNOFF PASS sumcheck_array**, 28
checks passed; lock as at the tile, and frozen, antenna, rebuilt, faults and record not applicable
(runs/release_signoff.txt holds the check lines of both levels). Its 20 figures equal the
recorded ones: setup +2.495 ps at SS, hold +0.586 ps at FF, 235.61 mW on the fold window, 35,068
cells after synthesis, 6,539.3 um2 of cell area, 8.7821e+05 um of wire, 37,285 timed endpoints.
The checks' own figures read in runs/eco_trim.rst (port register skew 39.9 ps, clock pin slew
57.4 ps, IR 1.597% VDD and 1.753% VSS, no slew miss) come from the same database.

The run's last part
-------------------

``make -k -j 3 own-checks views timing-reports``:

- OWN CHECKS PASS: strip-liberty, xcheck, operand-bus-check (11 runs), operand-bus-proof (PDR
  prove, k-induction and cover tasks), flat-timing, ir-instances, check-targets and scan-shift.
- Flat timing, FLAT TIMING PASS in all four sessions: func setup +3.7 ps and hold +22.4 ps at SS,
  +223.6 ps and +0.6 ps at FF; shift +378.5 ps and +20.3 ps at SS, +624.3 ps and +0.6 ps at FF.
- IR per tile instance: IR INSTANCES PASS, the same per-instance table as runs/ir_instances.rst
  (1.677% VDD in u_tile_0, 1.369% VSS in u_tile_7, against 3%); runs/ir_vdd.png and
  runs/ir_vss.png are the maps of this run, which name it in their PNG text.
- Timing reports: 18 sessions in 873 s, every level, mode and corner met, with the slacks of
  runs/timing_summary.rst, which this run wrote again (only its header's commit and times
  changed).
- Hand-off views: ``make views`` listed 32 views in build/views_handoff/README.txt, which names
  commit 4355cf9. Every hand-off constraint file gave the committed constraints' port slacks when
  read alone with the netlist (largest difference 0.0001 ps).

``make scripts-fail`` ran in the same checkout after the run, 22:29 to 22:32: BAD INPUT TEST PASS,
each of its 13 cases failing on its bad input.

``make power-windows`` ran in the same checkout after that, 22:50 to 23:06: POWER WINDOWS PASS, 4
runs, with the figures of runs/power_windows.rst unchanged (fold window binding, 15.656 against
14.975 mW at the tile and 235.605 against 221.576 mW at the top, the digest toggling every cycle).

Release bars
------------

``signoff run --release`` then ran on each level in the working checkout at the same commit, with
its ``build/`` linked to this run's build and its own --out, so that the lock was compared too:

- ``signoff run signoff/sumcheck_tile.toml --release -j 3 --out build/release/sumcheck_tile``,
  19:31 to 19:48: **SIGNOFF PASS sumcheck_tile**, 28 checks passed, lock compared and the record
  check comparing all 20 figures with runs/signoff.csv.
- ``signoff run signoff/sumcheck_array.toml --release -j 8 --out build/release/sumcheck_array``,
  22:01 to 22:32, beside the run's last part: **SIGNOFF PASS sumcheck_array**, 30 checks passed,
  lock compared and the record check comparing all 22 figures with runs/signoff.csv; frozen,
  antenna, rebuilt and faults not applicable.

Nothing stands in signoff/pending, so release 1.0 is cut from this run.

Known weakness
--------------

The views' README.txt, written by flow/common/handoff_readme.py, says that all arcs of the top's
models are nominal. The top's input constraints are in fact timed again with the derates and the
80 ps input edge, as the tile's are (2,824 constraints on 725 inputs at SS in this run, with 24
crossing or excepted constraints kept as written); only the output arcs of both levels' models are
nominal. doc/integration.rst gives the correct statement.
