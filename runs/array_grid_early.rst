Array power grid alone, estimated loads
=======================================

The top's grid was run alone on its first floorplan, with the bumps as its only sources, to check the top's share of the IR budget before the plan relied on it.
The run used a stand-in abstract of the tile with its planned pins and M7 straps at 5.4 um, because the tile had no LEF yet, so the figures are estimates.

Loads were 2 W/mm2 over each tile (106.4 mW in all), exactly 5 mW for each SRAM (80 mW), and 14.0 mW of top cells spread evenly over the tap cells.
The bumps are a 50 um checkerboard of VDD and VSS, each fed at four points on every M9 strap of its rail under its 16 um pad.

=====  ============  ============  ============  ===========================
Rail   Tiles         SRAMs         Top cells     Worst
=====  ============  ============  ============  ===========================
VDD    0.97%         0.58%         1.03%         1.03% (6.46 mV)
VSS    1.20%         0.62%         0.93%         1.20% (7.56 mV)
=====  ============  ============  ============  ===========================

Both rails are within the top's 2.0% share.
An M8 and M9 mesh at 4.8 um instead of 6.0 um lowered VDD only from 1.11% to 1.02%, so the 6.0 um pitch was kept.

Not yet checked: the drop with the real tile LEF, where the 50 um bump array falls differently on the tile pitch, and the tile's own current distribution (see the second review's case R4).
The run is repeated by ``make array-grid-check``.
