Tile to GDS and its first sign-off run
======================================

The one-lane tile was taken from placement through scan stitching, clock tree, routing, a slew ECO and its hand-off views, and signed off with ``signoff run signoff/sumcheck_tile.toml``.
The run ends SIGNOFF OPEN: 25 checks pass and the static IR drop is open.
The flow and configuration are those of commit a95db2f (the commit that records this run); the layout picture is runs/tile.png.

=================================  ===========  ===========  ===========  ==========================
Stage                              Setup SS     Hold SS      Hold FF      Note
=================================  ===========  ===========  ===========  ==========================
Placement (flow, ideal clocks)     +42.0 ps                  0.0 ps       scan_en paths worst
Clock tree                         +50.4 ps     +23.2 ps     +10.1 ps     1,135 hold buffers
Global route                       +11.1 ps     +26.7 ps     +10.0 ps     no overflow, M3 at 48%
Detailed route, sign-off           +32.5 ps     +20.4 ps     +6.2 ps      0 router violations
After the ECO, sign-off            +29.3 ps     +20.3 ps     +6.4 ps      slew clean
=================================  ===========  ===========  ===========  ==========================

TNS was zero at every stage.
The clock tree has 192 ps of latency and 22 ps of skew, the port registers lie within 10.9 ps of the mean arrival (30 ps allowed), and the worst clock pin slew is 25.7 ps (60 ps allowed).
The 16 scan chains hold at most 223 flops each.

Slew repair on the routed database
----------------------------------

The first sign-off run failed its electrical check with 65 pins over the 0.32 ns slew limit at SS (worst 0.3696 ns), on a scan_en branch of fanout 93 and a lane select of fanout 74, both driven by BUFx10.
``make tile-eco`` repairs slew on the routed database with two buffers and routes again.
Its first try stopped in pin access:

::

   [ERROR DRT-1231] Pin g_lane\[0\].u_product_lane.q0\[23\]$_SDFFE_PP0P_/SE does not have access point

The neighbours of the moved pins kept wires over the pin's access points, so the script now rips up the nets of the cells within about 2 um of each rerouted pin (8,871 nets) before the router runs, which routed clean.

Static IR drop
--------------

::

   fail drop/VDD: 0.64514 % (at most 0.4), 4.52 mV at place5824 (32.508, 9.45)
   fail drop/VSS: 0.63014 % (at most 0.4), 4.41 mV at clkbuf_leaf_31_clk_regs (4.05, 86.4)

The tile draws 15.7 mW in the virus vector's fold window.
The drop is 1 to 2 mV over the band where the M6 straps are doubled and 4.3 to 4.5 mV outside it, along the south edge (operand stage) and in the north-west corner.
Trial solves of the VDD grid on the routed tile gave the following.

========================================================  ================
Grid                                                      VDD drop
========================================================  ================
As built, M6 doubled from 10% to 80% of the core height   4.51 mV, 0.64%
M6 doubled over the whole core                            3.80 mV, 0.54%
M5 straps at 2.7 um instead of 5.4 um                     2.74 mV, 0.39%
Both changes                                              2.31 mV, 0.33%
========================================================  ================

Both changes need a new floorplan and a full rerun of the tile.
The VSS grid was not solved for the variants.

Not run here: the scan shift simulation and flat timing across the levels.
