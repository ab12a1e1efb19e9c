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

============- Tile spine: paired along a line 4 um under the tiles, and timed to the registers' mean at SS less the tile's clock tree path.
- SRAM spine: paired along the SRAM centres with its trunk 3 um under the tile spine, and timed to the registers' mean at FF less 55 ps.
- Flank branch: four leaves in each flank, paired up the flank, with the two flanks meeting at the middle through repeaters every 75 um, and timed to the registers' mean at SS.

Each branch is first read with its root on the clock port.
Where a branch cannot reach its sinks as early as its target asks, buffers go between the clock port and the register tree until it can, and then each branch gets delay buffers at its root until its mean arrival reaches its target.
The settings (leaf count, buffer, SRAM offset) are at the head of ``pre_cts.tcl``, so that a change to them reruns the clock tree stage only.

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
========================  ====================================================================

The tile's views are read from ``build/sumcheck_tile``, and you can point ARRAY_TILE_LEF, ARRAY_TILE_SLOW_LIB and ARRAY_TILE_FAST_LIB elsewhere on the make command line.
