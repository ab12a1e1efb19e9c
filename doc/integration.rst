Integration guide
=================

The array is delivered as one hardened block, sumcheck_array, which contains the eight sumcheck_tile instances (u_tile_0 to u_tile_7), the sixteen fakeram_256x128 SRAMs and the top's own logic.
You place it as a macro, feed its supplies from bumps over its whole area and connect its ports at its west, south and east edges.
The ports, registers and protocol are described in the Interface document, and the inner sizes and grid in the Sumcheck array floorplan and power grid document.

Outline and placement
---------------------

The block is 609.336 x 218.700 um.
Its views describe it in R0, with the eight tiles in one row along the north edge (u_tile_0 at the west end), a pair of SRAMs under each tile, and the stream and register logic in a strip along the south edge.

Place the block in R0.
The bump map and the IR results below hold for that orientation only, because the VDD and VSS bumps form a checkerboard and the straps are not symmetric about the centre, so a mirrored placement needs new feed points and a new IR check.
A rotation by 90 degrees is not possible, since the pins and straps follow the kit's preferred layer directions.

Signals use M1 to M7 inside the block, and M8 and M9 carry power only.
The abstract blocks every layer from M1 to M9 over the whole outline, so your signals must be routed around the block.
The block's rows stop 1.08 um inside its edge, so give it the halo that your chip uses for any hard macro.
Keep other macros out of the area south of the pin span (x = 172.9 to 436.4 um), where 916 pins leave on M5, and keep the west and east edges clear between y = 190.8 and 215.5 um for the digest wires.

Supplies
--------

The block has no supply ring, and its M9 straps are its VDD and VSS pins, fed from bumps straight above them.
M8 (horizontal) and M9 (vertical) cover the whole die with 1.6 um straps at a pitch of 6.0 um for each net, VDD and VSS alternating 3 um apart, and M8 lands on the tiles' M7 supply pins.
The layers below are given in the floorplan document, section Power grid.

The sign-off assumes a 50 um bump array centred on the block, 12 columns by 4 rows with 16 um pads, alternating VDD and VSS.
Bump (c, r), counted from the south-west, is centred at x = 29.668 + 50c um and y = 34.35 + 50r um from the block's origin, and is VDD when c + r is even.
Each bump feeds every M9 strap of its own rail that passes under its pad, at four points along the strap.
signoff/sumcheck_array.bumps.toml lists these feed points, 256 for each rail from 24 bumps each, and is written from the floorplan by ``make array-bumps``.
Your bumps must land at these positions, or the results below no longer apply.

The specification's limit is a static drop of 3% of 0.7 V (21 mV) on each rail at every cell of each tile instance, at 1.25 times the power of the virus vector.
Drop is linear in current, so that limit is 2.4% at the virus power, which each level's own sign-off shares as 2.0% at the top and 0.4% inside the tile.

=======================  =============  =======  ==================================
Check                    Power          Limit    Result
=======================  =============  =======  ==================================
Top's own sign-off       Virus          2.0%     1.658% VDD, 1.749% VSS
Tile's own sign-off      Virus          0.4%     0.339% VDD, 0.331% VSS
Each tile instance       1.25 x virus   3%       1.661% worst (VDD, u_tile_0)
=======================  =============  =======  ==================================

The block draws 235.5 mW on the fold window of the virus vector, with each SRAM counted at 5 mW and each tile at its own run's 15.66 mW.
The Liberty views carry no power.

Pins
----

=====================================  ======  ===========  =====================================================
Port group                             Edge    Layer        Order
=====================================  ======  ===========  =====================================================
scan_in                                South   M5           Bit 0 at the west end of the south group
s_axis_tdata, tvalid, tready, tlast    South   M5           tdata in bit order, then tvalid, tready and tlast
clk, rst_n, scan_en, scan_mode,        South   M5           In that order, clk at x = 292.140 um
hclk, hresetn
hsel, haddr, htrans, hwrite, hsize,    South   M5           In that order, each bus in bit order
hwdata, hready, hreadyout, hresp,
hrdata
m_axis_tdata, tvalid, tready, tlast    South   M5           tdata in bit order, then tvalid, tready and tlast
scan_out                               South   M5           Bit order, at the east end of the south group
digest_in_data, digest_in_valid        West    M4 and M6    Bit 0 at y = 190.860 um to bit 255 at 215.312 um,
                                                            even bits on M4 and odd bits on M6, valid on M4
                                                            at 215.436 um
digest_out_data, digest_out_valid      East    M4 and M6    At the same heights and layers as digest_in
VDD, VSS                               Top     M9           Straps over the whole die (Supplies)
=====================================  ======  ===========  =====================================================

The 916 south pins are 0.48 um long, at a pitch of 0.288 um (six M5 tracks), centred on the die.
The digest pins lie at the heights of the first and last tiles' own digest pins, so a neighbour with pins at the same heights connects with straight wires.
digest_in reaches digest_out in bit order exactly ten clk cycles later, without stalls.
That latency is part of the commitment engine's budget of eleven cycles, so do not add a register between the block and the engine on either side.

Clocks and port budgets
-----------------------

=======  ==========  ===========================  ==========================================================
Clock    Period      Shift and capture period     Use
=======  ==========  ===========================  ==========================================================
clk      893 ps      10 ns                        Core, tiles, SRAMs, stream, digest and most scan ports
hclk     2.0 ns      10 ns                        AHB-Lite port and the top's last three scan chains
=======  ==========  ===========================  ==========================================================

The clocks are unrelated.
The constraints in constraints/ bound every path between them to one core period with set_max_delay and drop their hold checks, so your constraints must not time them as related.

===========================  ==================================  ===============  ==========  ============
Ports                        Clock                               Functional (ps)  Shift (ps)  Capture (ps)
===========================  ==================================  ===============  ==========  ============
s_axis_*, m_axis_*           clk                                 447              3,000       3,000
digest_in_*, digest_out_*    clk                                 402              3,000       3,000
AHB-Lite ports, hresetn      hclk                                800              3,000       3,000
scan_in, scan_out            clk, and hclk for bits 152 to 154   100              3,000       3,000
rst_n                        clk in shift and capture modes      Asynchronous     3,000       3,000
scan_en                      clk in shift mode                   Held at 0        3,000       Held at 0
===========================  ==================================  ===============  ==========  ============

Each figure is the maximum input delay of the group's inputs and the maximum output delay of its outputs, and every minimum delay is 0 ps except that of scan_en.
Inputs are taken as driven by a BUFx4 and outputs as loaded with 10 fF.
scan_mode has no budget, because every mode holds it (at 0 in functional mode and at 1 in shift and capture modes).
scan_en is held at 0 in functional and capture modes, and shift mode times it as a clk input, so its fall before each capture pulse and its rise after it are timed on the 10 ns tester cycle.
Its minimum input delay is 200 ps, so scan_en must not change before 200 ps after the clock reaches the block's registers, the figure to which the block's own flow repairs hold.
Into the registers of hclk (the top's last three scan chains) scan_en is bounded at 5,000 ps from its pin, as rst_n is, and its hold there is not timed, because the two tester clocks are not aligned.
The tester applies and strobes the ports of a capture cycle on the shift timing, so capture keeps the shift budgets.

The budgets count from the mean clock arrival at the block's own registers, not from the edge at the clock pin.
The constraints take as reference the register whose clock arrival lies nearest that mean at each corner (at_mean_arrival), and the tiles and SRAMs are left out of the mean.
An input with 447 ps must therefore be valid by 447 ps after the clock reaches the block's registers, and must not change before the clock reaches them.
An output with 447 ps leaves your logic 447 ps before the next edge at the block's registers.
The top's sign-off at commit 1668bb0, on the database of the closing ECO's second round (runs/eco_trim.rst), reports these mean arrivals from the clock pins; the release run's sign-off of the same layout gives the same clock figures (runs/release_run.rst):

=======  ===========  ===========  ===========
Clock    SS (ps)      TT (ps)      FF (ps)
=======  ===========  ===========  ===========
clk      467.7        357.6        296.6
hclk     119.9        87.9         71.1
=======  ===========  ===========  ===========

Balance your clock tree so that the block's clk pin receives its edge earlier than your own registers by this insertion delay, and the budgets then apply as written.
If clk reaches the block at the same time as your registers, every input must hold for about 468 ps at SS and 297 ps at FF after your edge, and every output arrives that much later.

The hand-off constraints in build/views_handoff/ (sumcheck_array_func_slow.sdc and the five like it) give the figure for the final layout.
They write each port delay as a plain number from the ideal edge at the clock pin, with the reference register's arrival at that corner added, late for -max and early for -min.
Subtract the budget from an input's -max delay (for s_axis_tvalid, 447 ps) to get the late arrival, and read the -min delay as the early arrival.
An output's -max delay is its budget less the late arrival.
Each file holds for its own corner only.
The Liberty views time every port from its clock pin with the block's clock tree inside the arcs, so no extra insertion delay is needed when you time the block by its Liberty.

Resets
------

rst_n is asynchronous and passes through a two-stage synchronizer into each clock domain.
Hold it low for at least 16 clk cycles and 8 hclk cycles.
Its spread inside the block is bounded to one core period and it has no hold check, so you can drive it asynchronously.
hresetn is synchronous to hclk and must be deasserted synchronously to hclk, as AMBA requires.
Hold it low for at least 4 hclk cycles.
Both clocks must run while either reset is asserted.
The effect of each reset is given in the Interface document, section Clock domains and resets.

With scan_mode high, both resets act straight from their pins, without the synchronizers or the tile's reset register, so that the tester controls them.
rst_n is then timed as a clk input with the 3,000 ps budget of shift and capture, so move it well away from the clk edges.
Enter and leave scan mode with both resets asserted, as the testbench does, to avoid glitches on the reset paths.

Scan and test modes
-------------------

The block has full scan with 155 chains of at most 250 flops, each on one clock.

=========================  ===================================  ==========
scan_in and scan_out bits  Chains                               Clock
=========================  ===================================  ==========
16k to 16k + 15            The 16 chains of u_tile_k            clk
128 to 151                 The top's own 24 chains              clk
152 to 154                 The top's own 3 chains               hclk
=========================  ===================================  ==========

To shift, hold scan_mode and scan_en high with both clocks at 10 ns.
Lower scan_en before each capture cycle and raise it after, within its shift budget (Clocks and port budgets).
Hold both low in functional mode.
scan_en is also the test enable of the tiles' lane clock gates, which it opens during shift.

The scan flops invert from SI to QN, so a bit is stored inverted at every odd position of a chain, and a chain of odd length delivers its data inverted.
The chain lists sumcheck_array_scan_chains.tsv (the top's own chains) and sumcheck_tile_scan_chains.tsv (one tile, the same for every instance) in build/views_handoff/ give every flop in shift order with its inversion, checked against the hand-off netlists.

Capture
~~~~~~~

To capture, hold scan_mode high and scan_en low, and keep both clocks on the 10 ns shift timing.
Every flop then takes its functional input, the lane clock gates follow their own enables, and both resets act straight from their pins.
Pulse exactly one clock in each capture cycle, either clk or hclk, and keep the other clock stopped.
If a pattern captures on both clocks, give each its own cycle, at least 10 ns after the other clock's pulse.

A path between clk and hclk is then never launched and captured by pulses of the same cycle.
While one clock captures, the registers of the other clock are not clocked, so the start of such a path has held its value for at least a tester cycle.
The path therefore needs no hold check and no setup check at the capture period.
The capture constraints keep only the functional 893 ps bound on every path between the clocks and drop their hold checks, as the other modes do.
The reset bypass carries rst_n into hclk and hresetn into clk, and those two paths are bounded to 5 ns, half the capture period.
Paths within one clock are timed in full at the 10 ns period, with the setup and hold uncertainty of the other modes.
A pattern that pulses both clocks in one cycle is not covered by these constraints.

The hand-off views carry constraints of the capture mode at each corner, as they do for func and shift.

Hand-off views
--------------

``make views`` writes the views into build/views_handoff/, one folder for each level, and lists them in its README.txt.
For sumcheck_array they are the layout sumcheck_array.gds (with the tile's layout merged in), the abstract sumcheck_array.lef, the netlist sumcheck_array.v (with the tiles and SRAMs as macros), the scan chain list, and for each of the slow, typical and fast corners a timing model (sumcheck_array_slow.lib), parasitics (sumcheck_array_slow.spef) and the constraints of each mode (sumcheck_array_func_slow.sdc, sumcheck_array_shift_slow.sdc, sumcheck_array_capture_slow.sdc).
The tile's views are named alike.
Release 1.0's views come from ``make signoff`` at commit 4355cf9 (runs/release_run.rst), and their README.txt names that commit.

Note that the README.txt says that all arcs of the top's models are nominal, which is wrong for their inputs.
The top's models are written as the tile's are: write_timing_model gives nominal arcs, and every input's setup and hold constraint is then timed again with the 5% derates and an 80 ps input edge, which becomes the input's max_transition (2,824 constraints on 725 inputs at the slow corner).
The 24 constraints of inputs under an exception or across clocks (hresetn, rst_n and the scan ports among them) keep the nominal value.
Only the clock-to-output arcs of both levels' models are nominal, so derate those yourself where your flow times the block by its model.

What rests on estimates
-----------------------

The fakeram_256x128 has a typical view only.
Sign-off derates it by 10% each way, so its slow and fast timing are estimates, and its 50 ps hold time is the same at every corner.
Each SRAM counts as 5 mW, 80 mW of the block's power.

The top is timed through the tile's Liberty views, not its netlist.
Each view times every input's setup and hold again with the 5% derates and, for setup, an 80 ps input edge, and every tile input carries a max_transition of 80 ps (Shandur-SC sumcheck prover array, section Tile views).
The clock pin keeps an ideal edge, which leaves the view about 10 ps harder than flat timing on input setup.
Each output arc drives a lumped load and reads up to 6.6 ps later than the distributed load of flat timing, so the top's flow gives the registers that capture tile outputs 8 ps more hold uncertainty.
Sign-off reads the plain constraints, and flat timing is the check of that margin.
The top's flow and its sign-off read these views.
An earlier sign-off of the top (commit 6dc1477) had read views with neither derates nor the input edge; read with the present slow view, that layout gave -36.2 ps of setup at SS and 448 tile inputs over the 80 ps edge (Tile boundary timing: views against flat timing, section Fix).

Open items
----------

Release 1.0 is signed off: both levels pass sign-off (SIGNOFF PASS) and its release bars in the release run (runs/release_run.rst), and nothing stands in signoff/pending.
The items below are the open ones of the README, section Status.

==================================  ===================================================  =========================
Item                                Figure                                               Recorded in
==================================  ===================================================  =========================
Setup and hold margins at the top   +2.5 ps of setup at SS and +0.6 ps of hold at FF,    runs/release_run.rst
                                    under the aims of +10 ps and +3 ps
Views' README.txt                   Says all arcs of the top's models are nominal; the   Hand-off views, above
                                    inputs carry the derates and the 80 ps edge
SRAM timing views                   Typical only, 10% derate at SS and FF                README, Status
==================================  ===================================================  =========================
