Tile boundary timing: views against flat timing
===============================================

The top's sign-off times the tiles through their Liberty views, and the flat timing check times
them as netlists with their own parasitics.
On the databases of commit 02b090d (the top after its RVT stage, the tile after its ECO), the two
disagreed on the paths across the tile boundary.
Flat timing gave -26.6 ps of setup and -5.2 ps of hold at SS in func mode, where the top's sign-off
gave +5.4 ps and +1.3 ps.
The worst path of each kind was taken apart below with OpenSTA sessions on the sign-off's own
extraction at SS (``scripts/boundary_paths.tcl``, which writes each report named below).

Setup: bank controller to a tile's operand input register
----------------------------------------------------------

The path runs from ``u_bank_ctrl_7.current_bank`` to
``u_tile_7/u_operand_stage.u_in_buffer.out_data[13]``.
Both analyses agree up to the tile's pin, so the table starts there.
Times are in ps, at SS, with the tile's clock pin as the reference.

=========================================================  ==========  ==========
Part                                                       Flat        View
=========================================================  ==========  ==========
Data arrival at ``u_tile_7/opnd_in_data[13]``              1096.2      1096.2
Clock arrival at ``u_tile_7/clk`` (early, next cycle)      1156.9      1156.9
Edge at the data pin                                       159.6       ideal
Data path from the pin to the register (late)              191.0       in the arc
Clock path from the pin to the register (early)            161.1       in the arc
Library setup time                                         30.4        in the arc
Setup requirement at the pin                               60.3        13.5
Uncertainty, clock reconvergence pessimism removal         27.0, 0     27.0, 0
Slack                                                      -26.6       +20.3
=========================================================  ==========  ==========

The view asks 46.8 ps less of the top than the tile needs.
Timing the tile alone from the same pin accounts for all of it.

=================================================================  ===========
Cause                                                              Share (ps)
=================================================================  ===========
The top drives the pin with a 159.6 ps edge; the view assumes an    +41.9
ideal one, and the pin's first cell (a BUFx2 hold buffer) is 40 ps
slower on the slow edge
write_timing_model leaves out the 5% derates (data late, clock      +15.2
early inside the tile): 13.5 ps without them, 28.7 ps with them
The top's 78.7 ps clock edge at the tile's pin makes the tile's     -10.2
own insertion later (161.1 ps against 150.9 ps)
Total                                                               +46.9
=================================================================  ===========

A model written twice from one session, once with the constraints' derates and once without,
came out identical, which confirms the second line.

Hold: a tile's result output into its bank controller
-----------------------------------------------------

The path runs from ``u_tile_7/u_operand_stage.u_out_buffer.out_data[36]`` to
``u_bank_ctrl_7.capture_data[36]``, both clocked by clk.
Times are in ps, at SS, early.

=========================================================  ==========  ==========
Part                                                       Flat        View
=========================================================  ==========  ==========
Clock arrival at ``u_tile_7/clk``                          263.9       263.9
Clock pin to the tile's output (clock, register, logic)    281.3       288.8
Wire to the capture register                               10.7        9.9
Data arrival at ``capture_data[36]/D``                     556.0       562.6
Hold requirement (clock 550.4, uncertainty 8, hold 2.8)    561.2       561.3
Slack                                                      -5.2        +1.3
=========================================================  ==========  ==========

The view's output arc reads 6.5 ps later than flat timing.
Timed alone with the top's 78.7 ps clock edge and the 10.6 fF that the top hangs on the pin, the
tile gives 288.7 ps, the view's figure, so the view itself is exact for a lumped load.
In flat timing the output buffer drives the top's wire as a distributed load and is 5.3 ps faster,
and the clock inside the tile arrives 2.1 ps earlier; the wire reads 0.8 ps slower.

Fix
---

The views now carry the derates and the input edge (doc/plan.rst, Tile views):
each input's setup and hold constraint is timed again with the derates and, for setup, an 80 ps
input edge, which every tile input takes as its max_transition, so that the top must buffer each
pin to that edge or better.
The clock pin keeps an ideal edge in the view, which leaves the view about 10 ps harder than flat
timing on input setup.
The lumped output load has no remedy in the view, so the top's flow gives the registers that
capture tile outputs 8 ps more hold uncertainty in every stage.

With the new slow view, the same routed top read -36.2 ps of setup at SS (TNS -1,985 ps) and 448
tile input pins over the 80 ps edge, against +5.4 ps under the old view, which is flat timing's
-26.6 ps less the 10 ps that the ideal clock edge leaves.
