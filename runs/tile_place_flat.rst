Tile placement: hierarchical against flat synthesis
===================================================

The first placement of the tile (two lanes, commit 03449bf's flow with hierarchical synthesis) met timing with room to spare but left 401 slew violations of up to 1,504 ps.
They sat on one decoder of 124 loads behind a tie cell, which repair_design leaves alone because the net is constant.
With modules kept, the constant low index bit of lane 0 never crossed the module boundary, so the decoder stayed in the netlist.

The tile was therefore synthesized flat.
Constants then propagate through the lane, the decoder is gone, and the netlist is smaller.

=======================  ==============  ==============
Figure                   Hierarchical    Flat
=======================  ==============  ==============
Cells after synthesis    37,319          34,710
Flops                    4,630           4,618
Core (um)                73.7 x 118.0    71.8 x 114.8
Placed WNS at SS         +104 ps         +69.7 ps
Slew violations          401             0
=======================  ==============  ==============

The RTL changed slightly between the two runs, so the comparison is approximate.
The five worst paths of the flat run start at u_eq_factor_pipeline.phase[2] and end at the builder's factor register, through a compare, a select net of fanout 23 and a buffer of fanout 32 (about 12 levels, 768 ps of arrival).

Synthesis also marks the SLVT cells as don't-use, because with all three flavours the mapper put 34% of the cells in SLVT, above the 28% limit.
Timing repair may still use them where a path needs it.
The flat run has none.

Not checked in this run: clock tree, routing, IR drop.
The two-lane tile was replaced by the one-lane tile after this run (see the cell table).
