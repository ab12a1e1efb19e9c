Array clock tree and routing
============================

The array was built again from synthesis on the tile's signed-off views, with eight threads, after the RTL and clock tree changes below.
This run reached global route with no overflow, was routed and streamed, and had a complete sign-off run.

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

Detailed route and GDS
----------------------

Detailed routing took 50 minutes on eight threads, from 9,717 violations after its first pass to none, with 523,358 vias.
The flow's final report, which reads one extracted SPEF for both corners, gave a setup WNS of -74.4 ps (bus_index to tile 2's operand input) and a TNS of -6.6 ns, and a hold WNS of -27.7 ps at an SRAM's write data.
The GDS merges the tile's own GDS; the fakeram has no layout in the kit and stands as its LEF pins.
``runs/array.png`` is drawn from that GDS by ``scripts/layout_picture.py``, with M6 and above left out.

Sign-off
--------

``signoff run signoff/sumcheck_array.toml`` ran on the routed top with the configuration of commit 9b7b821 (36 minutes on eight threads, DRC the longest at 35 minutes).
Every check whose pending row no longer applied passed: placement, macros, grid, routing, antenna, DRC (on 269 sampled windows), LVS, parasitics, equivalence, RTL, gate-level simulation, power and levels, besides lock, size, design, bench, coverage, mutants, corners and goals.
The misses were:

==============  ===========================================================================================
Check           Miss
==============  ===========================================================================================
slack           func setup -74.4 ps at SS (380 endpoints, the operand bus into the tiles); func hold
                -23.7 ps at FF (421 endpoints, the SRAM write data) and -10.0 ps at SS; in shift mode the
                hclk chains' scan ports, which the SDC timed against clk, and rst_n's hold into the core
                reset synchronizer (-70.4 ps at SS)
clocks          port register skew 51.2 ps at SS against 44.65 ps (48 of 1,043); clock pin slew 128 ps
                at TT against 60 ps on 21 pins of one leaf
electrical      121 pins over the 0.32 ns slew limit at SS (worst 0.83 ns), one pin 1 fF over its
                capacitance limit
ir              VDD 2.335% against the 2.0% share (16.3 mV), at a hold buffer in the north-west corner;
                VSS passed
structure       twelve unread inputs and one constant output without an entry
crossings       the hclk chains' last flops into scan_out, and the held command registers into scan_out
exceptions      three exceptions of the shift SDC without a reason of their own
record          no row for the top in runs/signoff.csv
==============  ===========================================================================================

The structure, crossings and exceptions misses and the shift-mode scan ports were configuration faults, and are fixed in the configuration and SDC.
A second run with the configuration of commit 5ac0393 and ``--record`` wrote the top's row in ``runs/signoff.csv`` and ended as follows (excerpt in ``runs/array_signoff.txt``):

::

   SIGNOFF OPEN sumcheck_array (not signed off): 25 passed; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Its slack, clocks, electrical and ir figures equal the first run's, and in shift mode only rst_n's hold into the core reset synchronizer still misses (-70.4 ps at SS, -56.9 ps at FF).
Power was 236.3 mW on the fold window of the virus run, 205.6 mW of it in the macros, with each tile counted at its own run's 15.66 mW and each SRAM at 5 mW.

Own scripts
-----------

On the sign-off outputs of that run:

=====================  =========================================================================================
Script                 Result
=====================  =========================================================================================
check_targets          pass: SLVT 1.3% of the top's cells and 0.4% of the whole array's, channels 8.03 to 8.17 um,
                       digest latency 10 registers
scan_shift_sim         pass: all 155 chains, 6,289 of the top's 6,289 scan flops and the tiles' chains
xcheck                 pass: 926 samples, no unknown control output after reset
ir_per_instance        pass after a fix: worst 1.878% (VSS of u_tile_6) against 3%; the top's solver gives each
                       tile one node (on M1), which the script first refused
flat_timing            fail: func setup -107.8 ps and hold -17.3 ps at SS, hold -23.7 ps at FF; shift hold
                       -77.8 ps at SS and -47.2 ps at FF
=====================  =========================================================================================

ECO
---

``make array-eco`` loads the routed top with its extracted SPEF and runs repair_design, repair_timing for setup and for hold, detailed placement, and an incremental reroute of the touched nets.
Its repair reached +10 ps of setup and +15 ps of hold on those parasitics, with 188 buffers for slew and 3,151 hold buffers.
The new and moved cells put 17,370 cells on changed nets, and with the nets of the cells beside them the reroute took in 53,498 nets, nearly the whole design; its incremental global route ran on one thread for 40 minutes without finishing, and it was stopped.
A second attempt locked the 44,693 cells that the repair left unchanged around detailed placement and rerouted only the nets of new and moved cells, 6,458 in all.
Its detailed route ended the first pass with 10,677 violations and was stopped early in the second, to keep the session's time, so the ECO has no routed database yet and is not part of ``make signoff``.
The ECO was later run to its end and followed by three more stages, which runs/array_eco.rst records.
