Static drop per tile instance on the flat grid
==============================================

This record is written by hand from the runs below.
The maps runs/ir_vdd.png and runs/ir_vss.png are copied unchanged from the work folder of run B in runs/eco_own_fit.rst, the own scripts of ``make signoff`` at commit f289f95, and each names its run in its PNG text (Source: top database md5 52fac60de4f4, tile faf527181d39).
That run's table, from the same script on the top after the closing ECO with the top's own wire fit:

::

   u_tile_0   VDD    1.681   11.77    u_tile_0   VSS    1.086    7.60
   u_tile_1   VDD    1.130    7.91    u_tile_1   VSS    1.247    8.73
   u_tile_2   VDD    1.023    7.16    u_tile_2   VSS    1.342    9.39
   u_tile_3   VDD    1.187    8.31    u_tile_3   VSS    1.051    7.36
   u_tile_4   VDD    1.155    8.08    u_tile_4   VSS    1.148    8.04
   u_tile_5   VDD    1.003    7.02    u_tile_5   VSS    1.320    9.24
   u_tile_6   VDD    1.047    7.33    u_tile_6   VSS    1.322    9.25
   u_tile_7   VDD    1.202    8.41    u_tile_7   VSS    1.400    9.80
   top        VDD    2.164   15.15    top        VSS    2.115   14.81
   ir_instances: both solves drew the 294.32 mW applied
   IR INSTANCES PASS: 8 instances, both rails within 3.0% at 1.25x the virus power

The rest of this record is the release 1.0 run's, whose maps these replace; against its table below, the instance figures moved by at most 0.02 points and the top's own worst VSS node by 0.08.

Release run at commit 4355cf9, on the same databases as the run at 1668bb0 (the top's and the tile's sign-off databases have the same MD5, 43d9f399b273 and faf527181d39), with the same table: IR INSTANCES PASS, worst VDD drop 1.677% (11.7 mV) in u_tile_0 and worst VSS drop 1.369% (9.6 mV) in u_tile_7, against 3%; the top's own worst nodes read 2.082% on VDD and 2.032% on VSS.
On the second round's database of commit 71d92ab the same run gave the same instance figures and 2.087% on the top's VDD; on the first round's database (inside make signoff at commit fb29170, runs/signoff_clean.rst) the same run gave 1.676% and 1.369%.
Both ECO rounds changed only cells and wires of the top's logic, so each instance's figure is within 0.011 points of the run below.

The run solved the top's grid with the eight tiles' grids and cells in place of the tile macros, every cell at 1.25 times its power on the fold window of the virus vector, as the plan derives under "IR drop per tile instance".

::

   make -f Makefile -f scripts/ir.mk ir-instances
   python3 scripts/ir_instances.py --out build/ir_instances
   top  build/signoff/sumcheck_array/layout/final.odb  md5 f8dd6c8a1a43
   tile build/signoff/sumcheck_tile/layout/final.odb   md5 faf527181d39
   commit 05d9406 with the new scripts/ir_instances.py, ir_instances.tcl and ir_map.py not yet committed

The power comes from the sign-off's power check of each level (build/signoff/*/power/instances.tsv), and the feed points from signoff/sumcheck_array.bumps.toml.
Each tile got 38,564 grid shapes and 27,196 cells drawing 19.569 mW, and the top's own cells and SRAMs 137.848 mW, 294.40 mW in all, which both solves drew.
Each rail took about 3.5 minutes on two threads, and the session peaked at 5.3 GB.

::

   ir_instances: VDD: solved in 203 s
   ir_instances: VSS: solved in 213 s
   ir_instances: both solves drew the 294.40 mW applied
   IR INSTANCES PASS: 8 instances, both rails within 3.0% at 1.25x the virus power

Results
-------

The flat figure is the largest drop at any cell of the instance.
The sum is that of the earlier per-instance check, which this one replaces: 1.25 times the top's sign-off drop at the tile's node plus the tile's own sign-off drop.
Both are in % of 0.7 V at 1.25 times the virus power, against the specification's 3%.

==========  ==========  ==========  =========  ==========  ==========  =========
Instance    VDD sum     VDD flat    VDD mV     VSS sum     VSS flat    VSS mV
==========  ==========  ==========  =========  ==========  ==========  =========
u_tile_0    1.567       1.661       11.63      1.744       1.076       7.53
u_tile_1    1.596       1.129       7.90       1.715       1.246       8.72
u_tile_2    1.410       1.022       7.15       1.826       1.342       9.39
u_tile_3    1.400       1.187       8.31       1.836       1.051       7.36
u_tile_4    1.547       1.155       8.08       1.797       1.148       8.04
u_tile_5    1.532       1.003       7.02       1.729       1.320       9.24
u_tile_6    1.382       1.051       7.36       1.884       1.322       9.25
u_tile_7    1.359       1.201       8.41       1.847       1.380       9.66
==========  ==========  ==========  =========  ==========  ==========  =========

The worst cells of most instances are digest feedthrough flops in the band along the tile's north edge, north of the last bump row (centred at y = 184.4 um).
The worst of all is u_tile_0 on VDD at (20.8, 206.2) um, next to the top's own worst node, flank_leaf_0_2 at (8.5, 206.0) um with 2.157%, in the north-west corner of the die.
The sum is 0.09 points under the flat figure there, and over it by 0.4 to 0.8 points on every VSS instance, because the top's sign-off run loads each tile at one node near its centre.
The top's own cells reach 2.157% on VDD and 2.034% on VSS at 1.25 times the virus power.

Cross-check with the sign-off's top solution
---------------------------------------------

With each tile drawn as one load at its macro and at 1.0 times the virus power, the same script reproduces the top's sign-off solution:

::

   python3 scripts/ir_instances.py --mode lumped --scale 1.0 --out build/ir_instances/lumped --compare build/signoff/sumcheck_array/ir
   ir_instances: VDD against build/signoff/sumcheck_array/ir: 194359 common nodes, largest difference 0.003 mV, mean 0.0002 mV
   ir_instances: VSS against build/signoff/sumcheck_array/ir: 194359 common nodes, largest difference 0.001 mV, mean 0.0002 mV

Its worst drops, 11.60 mV on VDD and 12.24 mV on VSS, equal the sign-off's 1.66% and 1.75%.
The two block vias of the tile's grid that the top lacks were created from their parameters, and their shapes match the tile's cut for cut.

Not checked
-----------

Every instance draws the tile's own virus run, so a tile whose activity in the array differs from the tile's bench is not covered.
M8 and M9 take M7's 0.401 ohm a square, which overstates the drop of the thicker top metals.
Cells with no virus power (fillers, tap cells and decaps) were left out, and the solution reports one node per cell, so the drop on the grid between cells is not listed.

Run on the folded flow's top
----------------------------

``make ir-instances`` ran again on the sign-off databases of the top as the folded flow leaves it (configuration of commit 9fbc1b0) and of the unchanged tile:

::

   IR INSTANCES PASS: 8 instances, both rails within 3.0% at 1.25x the virus power

The worst instance is u_tile_0 on VDD at 1.665% (11.66 mV) and u_tile_7 on VSS at 1.369% (9.58 mV), within 0.01 points of the first run, and the top's own cells reach 2.055% on VDD and 2.031% on VSS at 1.25 times the virus power.
