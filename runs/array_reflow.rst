Top run with the folded flow and the derated tile views
=======================================================

The top was run again from synthesis on the frozen RTL, at commit 47ca099 for synthesis to global
route, with two changes against the run of runs/array_route.rst.
The tile's views now carry the derates and an 80 ps input edge in their input constraints, with
that edge as each input's max_transition (runs/boundary_timing.rst).
The causes that the five earlier ECO stages had fixed by hand are folded into the stages that own
them (doc/design_review.rst, C3):

- the operand bus multicycle path and the tile boundary hold margin are read by every stage from
  the floorplan on (flow/sumcheck_array/flow.sdc), after the scan swap has created the flops that
  they name;
- the register tree is built of BUFx12f only, registers over 30 um from their leaf are moved to
  the nearest one, and branch buffers whose loads see more than 100 ps are put at the middle of
  their loads;
- the flank leaves are BUFx16f;
- scan_mode is free while the scan wires are buffered, so that its net to the tiles is buffered;
- rst_n is timed for hold as in shift mode, and hold repair may use the delay cells, before the
  tree stage's repair;
- the repairs run with 10 ps of setup margin, 15 ps of hold margin, 20% slew and 10%
  capacitance margin.

Placement and clock tree
------------------------

Placed with ideal clocks at SS (make array-place-timing), the top read -62.2 ps of setup WNS and
-2,154 ps of TNS, with the tile operand inputs worst.
Under the old views the same netlist had read -1.4 ps, so the corrected views cost about 60 ps
before any timing repair.

The tree script moved 7 registers to a nearer leaf and centred 16 branch buffers.
The BUFx12f tree reached the registers at 336 ps (SS), faster than the old tree's 412 ps, so the
register tree sits behind 12 delay buffers to meet the tiles' pins plus their 187 ps insertion.

==============================================  ============  ============
Clock figure at the tree stage (estimated)      Old run       This run
==============================================  ============  ============
Registers' mean arrival, SS / FF (ps)           472 / 254     479 / 263
Tile pins, aimed / reached (ps, SS)             285 / 283     292 / 300
SRAM pins ahead of the registers at FF (ps)     55.5          55.0
Digest port registers, spread at SS (ps)        5.5           6.1
Hold buffers inserted by the tree stage         4,468         2,756
==============================================  ============  ============

After its repair the tree stage read -48.5 ps of setup (every corner and group) and +14.6 ps of
hold.
The worst setup endpoints were the register port's scan enable pins, timed from scan_en under the
crossing bound of one core period, which sign-off never sees because it holds scan_en constant in
both modes.

Global route
------------

Global route ended with no overflow on any layer (980,696 um of wire).
Its repair started from -185.9 ps with global-route parasitics and ended at -65.6 ps over all
groups with 765 endpoints still violating, and hold at +14.6 ps.
Read again with the clock wires on M5 (5_1_grt_timing.log), the clk group's worst endpoints were:

==========================================================  ============
Endpoint (clk group, SS)                                    Slack (ps)
==========================================================  ============
``u_tile_7/opnd_in_data[8]``, from u_bank_ctrl_7.fold_mode   -45.8
``u_tile_0/scan_en`` (held constant at sign-off)             -38.1
``u_stream_unload.beat_data[17]``                            -37.5
``u_tile_6/opnd_in_data[41]``                                -31.7
``u_bank_ctrl_4.u_bank_1.u_ram/addr_in[4]``                  -27.0
==========================================================  ============

The worst path runs from a bank controller's mode register through a select tree, whose cloned
BUFx8 drives 13 loads over 24.8 fF in 192 ps, to the mux in front of the tile pin and two buffers
to the pin, the last of which takes 88 ps.
Under the old views the same stage had read -23.6 ps.
Timing was not nearly met, but detailed route was started anyway, so that the routed database
could be extracted and signed off as the flow leaves it.

Detailed route
--------------

Detailed route took 57 minutes on eight threads and ended with no violation.
The flow's own final report (6_finish.rpt) reads -86.6 ps of setup WNS and -10,622 ps of TNS at
SS, with 34 pins over their slew limit.
Its worst path runs from a held point register of the command crossing
(``u_command_crossing.point[42]``) across the die to ``u_tile_7/opnd_in_data[43]``, through nets
whose edges reach 196 to 259 ps, so that an OA21x2 takes 116 ps and the path arrives 87 ps late.
The point and configuration words that the operand bus carries are held for the whole command,
but only the path from bus_index has a multicycle constraint, and the bus's data paths run at one
cycle across about 400 um.

Sign-off
--------

``signoff run signoff/sumcheck_array.toml -j 8`` ran on the flow's routed database (configuration
of commit 9fbc1b0).
Every check passes except three:

::

   FAIL  electrical   slew/func/SS: 34 pins over; worst _48723_/A1 0.4723 ns (at most 0.32),
                      u_tile_4/digest_in_data[206] 0.2132 ns (at most 0.08)
   FAIL  slack        setup/func/SS: -0.086622 ns, u_command_crossing.point[42]$_DFFE_PP_/QN to
                      u_tile_7/opnd_in_data[43]; 221 of 17939 endpoints miss, by 4.519 ns in all
                      hold/shift/FF: -0.003906 ns, scan_in[152] to u_ahb_registers.point[31]$_SDFF_PN0_/SI
   FAIL  clocks       port_skew/func/SS/clk: 0.045294 ns (at most 0.04465); 12 of 1043 port registers over

Hold is met at every corner in func mode, and IR, power, LVS, routing, crossings, the bench,
coverage, mutants and the gate-level simulation pass.

Flat timing of the same databases (make flat-timing) agrees with the top's sign-off through the
new views:

===========================  =========================  ======================
Session                      Setup WNS (ps)             Hold WNS (ps)
===========================  =========================  ======================
func, SS                     -85.0 (TNS -2,474.7)       +15.2
func, FF                     +238.4                     +5.8
shift, SS                    +375.2                     +0.5
shift, FF                    met                        -3.9 (scan_in[152])
===========================  =========================  ======================

The worst flat setup path runs inside the top, into ``u_stream_unload.beat_data[45]``, and the top's
sign-off reads -86.6 ps on its own worst path, so the two analyses now differ by under 2 ps where the
old views had differed by 32 ps.
Every hold path across the tile boundary is met in flat timing, where tile 7's result output had
missed by 5.2 ps at SS.
No loaded driver lacks parasitics in any session.

Closing ECO
-----------

make array-eco-close ran on the same database in the same session.
Its repair, on the extracted parasitics with placement estimates for the changed nets, buffered 137
slow nets (136 buffers), resized 213 cells, added 75 hold buffers and read +0.2 ps of setup and
+15.0 ps of hold, so the slow nets were most of the setup miss.
Its detailed route of the 2,615 changed nets was still in its first passes (7,085 violations at
the end of the first) when the session ended, and it was stopped; the stage has no routed database
and no sign-off run.

Hand-off views and reports
--------------------------

make views wrote the 32 hand-off views of both levels from this database (build/views_handoff,
listed in its README.txt).
Each hand-off SDC gave every port the slack of the committed constraints on the layout (for the
top's func mode at FF, 1,430 ports and 2,851 slacks, largest difference 0.0002 ps).
The top's Liberty carries derated input arcs at every corner (2,824 constraints at FF, largest
change +53.5 ps at haddr[5]), with 24 constraints under exceptions or across clocks (hresetn, rst_n
and scan ports) kept as written.
make timing-reports wrote runs/timing_summary.rst from the same sign-off outputs, and
make ir-instances the per-instance figures of runs/ir_instances.rst.
