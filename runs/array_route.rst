Array clock tree and routing
============================

The array was built again from synthesis on the tile's signed-off views, with eight threads, after the RTL and clock tree changes below.
This run reached global route with no overflow and went on to detailed routing.

Flank branch and register delay
-------------------------------

The digest port registers in the flanks now come off the stock tree with the tiles and SRAMs, and ``post_cts.tcl`` gives them a branch of their own (the array floorplan page, Clock tree).
On the placement of commit 305f3af, with sixteen BUFx4 leaves and the two flanks joined by one unrepeated buffer at the middle, the branch reached the flanks at 576.8 ps, about 180 ps after the register tree.
Four BUFx12f leaves a flank and repeaters every 75 um on the 300 um trunk brought that to 403.0 ps.
Each branch is now read alone first, and the register tree is delayed to suit the slowest:

::

   Clock tree: registers at 411.9 ps (slow) and 215.4 ps (fast); spines alone reach the tiles at 291.6 ps (slow),
               the SRAMs at 183.8 ps (fast) and the flanks at 403.0 ps (slow)
   Clock tree: register tree behind 7 delay buffers, registers at 471.8 ps (slow) and 253.9 ps (fast)
   Clock tree: tile spine with 2 delay buffers reaches the tile pins at 283.0 ps
   Clock tree: SRAM spine with 4 delay buffers reaches the SRAM pins at 201.1 ps, 55.5 ps before the registers at the fast corner
   Clock tree: flank branch with 7 delay buffers reaches 514 digest port registers at 491.4 ps, registers at 485.5 ps
   Clock tree: digest port registers from 488.4 to 493.9 ps at the slow corner

Long paths in the RTL
---------------------

Each clock tree was read before repair, and the long paths went back into the RTL:

- m_axis_tready reached the unload's pop decision and word count; it now reaches only the port's valid and last flags, behind a beat register.
- The SRAM write data came from the load port and the tiles across the array into SRAMs clocked 55 ps early; each bank controller now registers its writes next to its SRAMs.
- The SRAM read enable went through a ripple compare of the fetch pointer with a word count that synthesis had merged into one register for all eight controllers; each controller now keeps its own copy, and the compares are registered.
- The SRAM address came from the unload's pop register across the array through a rank compare; each controller now registers its own share of the pop.
- The round sum tree's last add is split over two cycles, and the word total's factors are registered a cycle ahead.

The bench passes after each change, and lane_cycles_per_pair went from 10.18 to 10.184 with the extra tree stage.

==============================  ============  ============  ============  ============
Figure at SS                    305f3af       fcf1860       0e606c2       0e606c2
                                placed        placed        placed        clock tree
==============================  ============  ============  ============  ============
WNS                             -152.3 ps     -45.9 ps      -96.3 ps      +0.3 ps
TNS                             -4.3 ns       -0.70 ns      -2.26 ns      0
Worst endpoint                  scan_out      SRAM enable   tile input    (met)
==============================  ============  ============  ============  ============

At placement the clock is ideal, and every path into a tile reads about 185 ps worse than after the tree, because the tile's arcs carry its own insertion delay.
At 0e606c2 every violating endpoint at placement was a tile operand input.

Hold repair and scan_en
-----------------------

The first clock tree of 0e606c2 repaired setup to +0.3 ps, but hold repair stalled at -45.6 ps on the scan enable pin of one stream register and inserted two buffers, leaving 1,346 endpoints, the stream and digest inputs among them.
scan_en is free in the flow only so that the shift paths get hold repair, and sign-off holds it constant in both modes, so the flow now times it for hold from 200 ps after the clock.
The tree was then built again:

::

   [INFO RSZ-0046] Found 1272 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4468 hold buffers.
   worst slack max 0.26
   worst slack min 10.00

Most hold buffers sit on the stream and digest inputs, whose minimum input delay of 0 counts from the registers' mean arrival, while each register is clocked up to about 60 ps later once the 5% derates are applied.

Global route
------------

Global route finished with no overflow on any layer (M6 the busiest at 32%), 988,646 um of wire, and a WNS of -23.6 ps (bus_index to a tile's operand input) and a TNS of -0.28 ns after its own repair, with hold met.
