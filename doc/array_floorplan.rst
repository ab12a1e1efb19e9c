Sumcheck array floorplan and power grid
=======================================

The top level holds eight hardened tiles in one row along the north edge, and under each tile its two fakeram_256x128 banks, standing upright on either side of the bank controller.
A strip along the south edge holds the stream and register pins with the logic that serves them: the load and unload pipelines, the adder tree and the AHB-Lite block.
The scripts in this folder find every tile and SRAM by its master name and number them by the digits in their instance names (u_tile_3, u_bank_ctrl_3/u_bank_1/u_ram), so they follow the netlist and the tile's LEF without lists of coordinates.

Floorplan
---------

The die is sized by ``die_area.tcl`` from the tile LEF that the synthesized netlist was read with, and written to ``die_area.mk`` in the work folder, which ``config.mk`` includes.
Macros are placed on a 0.192 um grid, a multiple of the M4, M5 and M6 track pitches, so that ``place_macro`` keeps them where they are computed and the tiles' pins fall on tracks.
With the planned tile of 64.8 x 102.6 um the sizes are as follows.

=============================  ===============  ==============================================================
Item                           Size (um)        Origin
=============================  ===============  ==============================================================
Die                            609.4 x 219.0    Sum of the rows below, on the placement grid
Core margin                    1.08             Four rows, for the pins
Tile channel                   7.97             ARRAY_TILE_CHANNEL of 8 um, rounded to the macro grid
West and east flank            16.5             A 14 um tap row, the 2 um halo and the site grid
South strip                    20.0             ARRAY_STRIP, under the SRAMs
Gap between SRAMs and tiles    10.1             ARRAY_TILE_GAP, for the operand wires and the tiles' clock
Bank channel                   25.0             ARRAY_BANK_CHANNEL, between the pin edges of a pair
Gap between SRAM pairs         14.3             What is left of a tile pitch, blocked
Macro halo                     2.0              MACRO_ROWS_HALO_X and _Y
=============================  ===============  ==============================================================

The width is two flanks plus eight tiles and seven channels.
The height is the strip, the SRAM height of 84 um, the gap and the tile height.
When the tile's first LEF arrives, rerun ``make array-floorplan`` and the die follows it.

The tiles sit in R0, flush with the top edge of the core, so that no rows are left above them.
Every tile has its digest pins at the same heights on both edges, so the hop from one tile to the next is a set of straight wires across the channel.

Each pair of SRAMs is centred under its tile.
The west SRAM is mirrored (MY) so that its pins, which are all on the master's left edge on M4, face east, and the east SRAM stays in R0.
Both pin edges then face the bank channel, which holds the bank controller and the link to the tile above.
The channel is also sized for the hold buffers at the SRAM inputs.
Each SRAM has 139 inputs, and about five BUFx2 an input take roughly 120 um2 a pair, under a tenth of the channel's 21 x 84 um of rows.

A gap whose rows would be shorter than ARRAY_MIN_ROW (14 um) after the halos gets a hard placement blockage, and ``tapcell.tcl`` drops its rows, so that no cell is placed where it cannot reach a tap.
This covers the tile channels and the gaps between the SRAM pairs.
The flanks, which hold the digest port registers, are kept just wide enough for taps.

Pins
----

``io_place.tcl`` places every top pin with ``place_pin``, so the placer's own pin step leaves them alone.

=========================  ======  ========  ====================================================
Pins                       Edge    Layer     Order
=========================  ======  ========  ====================================================
scan_in                    South   M5        Bit order, at the west end of the group
s_axis_*                   South   M5        tdata in bit order, then tvalid, tready and tlast
clk, rst_n, scan_en        South   M5        Between the load and register pins
scan_mode, hclk, hresetn   South   M5        After clk, in that order
AHB-Lite ports             South   M5        hsel to hrdata, each bus in bit order
m_axis_*                   South   M5        tdata in bit order, then tvalid, tready and tlast
scan_out                   South   M5        Bit order, at the east end of the group
digest_in_*                West    M4, M6    Same layer and height as the first tile's own pins
digest_out_*               East    M4, M6    Same layer and height as the last tile's own pins
=========================  ======  ========  ====================================================

The south group of 1,046 pins is centred on the die at a pitch of 0.288 um (six M5 tracks) and spans about 301 um.

Power grid
----------

``pdn.tcl`` builds one grid for the standard cells and the meshes, and macro grids for the tiles and the SRAMs.
Signals are routed up to M7, so M8 and M9 carry only power.

=====  ==========  ==========  ==============  ========================================================
Layer  Direction   Width (um)  Pitch (um)      Use
=====  ==========  ==========  ==============  ========================================================
M1     Horizontal  0.018       0.54            Cell rails
M2     Horizontal  0.018       0.54            Cell rails
M5     Vertical    0.12        5.4             Outside the macros
M5     Vertical    0.12        1.68            Over each SRAM, on its M4 rails
M6     Horizontal  0.288       5.4             Outside the tiles
M7     Vertical    0.544       10.8            Outside the tiles
M8     Horizontal  1.6         6.0             Whole die, lands on the tiles' M7 pins
M9     Vertical    1.6         6.0             Whole die, block pins and bump landing
=====  ==========  ==========  ==============  ========================================================

Pitches are for one net, and VDD and VSS alternate.
The V6 cuts are spaced with ``-cut_pitch {0.34 0.08}`` and the V8 cuts with ``-cut_pitch 0.114``, because the default via arrays break the cut spacing there.
The platform gives M8 and M9 no resistance, so ``layer_rc.tcl`` sets them to that of M7 before the final report.

Bumps
-----

``scripts/bump_sources.tcl`` writes the ``power.sources`` list for the sign-off configuration.
It centres a 50 um bump array on the die, alternates VDD and VSS in a checkerboard, and feeds each bump at four points along every M9 strap of its own rail that passes under its 16 um pad.
The points are taken from the straps in the database, so they always lie on a wire of the right net.
On the die above that gives 12 x 4 bumps and 256 feed points for each rail.
``make array-bumps`` writes it as a TOML fragment to ``signoff/sumcheck_array.bumps.toml``, with its generator named in the first line, and the sign-off configuration includes that file.
Rebuild it whenever the die or the M9 straps change.

Early grid check
----------------

``grid_check.tcl`` runs the top's grid alone on the floorplan database, before any cell is placed, and reports the worst static drop at each kind of load as a share of 0.63 V.
It uses the sheet and cut resistances that sign-off uses, which are the kit's per-micron figures times the layer width, with those of M7 and V8 for M8, M9 and V9.
Each rail is fed at the bump points only.

=============  ===================================================================================
Load           Estimate
=============  ===================================================================================
Tile           2 W/mm2 over the tile area, 13.3 mW a tile, drawn at its M7 pins
SRAM           5 mW each
Top cells      The tiles' power per cell area (2 W/mm2 at 58% utilization) times the synthesized
               cell area, spread evenly over the tap cells
=============  ===================================================================================

The top's share of the drop budget is 2.0%, and the tile's own 0.4% comes on top of it.
The run below used the synthesized top RTL and a stand-in abstract of the tile with its planned pins and M7 straps at 5.4 um, and is an estimate until the tile's real LEF is used.

=====  ============  ============  ============  ===========================
Rail   Tiles         SRAMs         Top cells     Worst
=====  ============  ============  ============  ===========================
VDD    0.97%         0.58%         1.03%         1.03% (6.46 mV)
VSS    1.20%         0.62%         0.93%         1.20% (7.56 mV)
=====  ============  ============  ============  ===========================

The loads were 106.4 mW in the tiles, 80 mW in the SRAMs and 14.0 mW in 4,070 um2 of top cells.
Note that the drop at a tile depends on how the 50 um bump array falls on the 72.8 um tile pitch, so the worst tile moves when the die width changes.

Clock tree
----------

The stock tree balances the top's registers only.
The tiles, the SRAMs and the digest port registers in the flanks are taken off it before the tree is built, and ``post_cts.tcl`` gives each group a mirrored branch of BUFx12f from the clock port:

- Tile spine: paired along a line 4 um under the tiles, and timed to the registers' mean at SS less the tile's clock tree path.
- SRAM spine: paired along the SRAM centres with its trunk 3 um under the tile spine, and timed to the registers' mean at FF less 55 ps.
- Flank branch: four leaves in each flank, paired up the flank, with the two flanks meeting at the middle through repeaters every 75 um, and timed to the registers' mean at SS.

Each branch is first read with its root on the clock port.
Where a branch cannot reach its sinks as early as its target asks, buffers go between the clock port and the register tree until it can, and then each branch gets delay buffers at its root until its mean arrival reaches its target.
The settings (leaf count, buffer, SRAM offset) are at the head of ``pre_cts.tcl``, so that a change to them reruns the clock tree stage only.
The ECO stages after routing move or strengthen the branch buffers and flank leaves whose loads see a slow edge (runs/array_eco.rst).

Running
-------

``level.mk`` is included by the root Makefile and gives the array the same staged rules as the tile, under ``build/sumcheck_array``.
A stage reruns when its inputs change, and synthesis waits for the tile's abstract.

========================  ====================================================================
Target                    Result
========================  ====================================================================
array-synth               Synthesized netlist (1_synth.odb)
array-die                 die_area.mk from the tile and SRAM views
array-floorplan           Floorplan with macros, pins, taps and grid (2_floorplan.odb)
array-place               Placed design (3_place.odb), and so on to array-final
array-bumps               signoff/sumcheck_array.bumps.toml for sign-off
array-grid-check          Drop per rail in the log 2_6_grid_check.log
array-eco                 Closing ECO on the routed top (flow variant eco), the database
                          that sign-off reads
array-place-timing        Placed timing at SS with the operand bus multicycle path
========================  ====================================================================

The tile's views are read from ``build/sumcheck_tile``, and you can point ARRAY_TILE_LEF, ARRAY_TILE_SLOW_LIB and ARRAY_TILE_FAST_LIB elsewhere on the make command line.
