First synthesis: cells, flops and area
======================================

The figures below decided the lane count of the tile and the scan chain counts of both levels.
Level totals come from the flow's synthesis (Yosys, flat, ASAP7 LVT and RVT at the slow corner, before the scan swap) at commit 03449bf with the RTL of that commit and with LANES set to 1 in a scratch copy.
The per-unit split comes from a hierarchical Yosys run of each level mapped to the RVT cells, so its totals differ from the flow's, and it is given for proportion only.

Level totals
------------

=============================  ============  ==========  =========================  =====================================
Level                          Cells         Flops       Area (um2)                 Note
=============================  ============  ==========  =========================  =====================================
sumcheck_tile, 1 lane          26,861        3,555       3,368                      Chosen, nearest the planned 25,000
sumcheck_tile, 2 lanes 34,707  4,618         4,436
sumcheck_array (own)           34,811        6,005       Tiles and SRAMs as macros
=============================  ============  ==========  =========================  =====================================

The array's own flops are 5,407 on clk and 598 on hclk.

Scan chains
-----------

Chains hold at most 250 flops and one clock domain, with at least 10% spare.

================  =======  ======  ========  ==========
Level and clock   Flops    Chains  Capacity  Spare
================  =======  ======  ========  ==========
Tile, clk         3,555    16      4,000     12.5%
Array, clk        5,407    24      6,000     11.0%
Array, hclk       598      3       750       25.4%
================  =======  ======  ========  ==========

Tile units (two lanes, hierarchical run)
----------------------------------------

========================  =========================  =======================
Unit                      Cells with submodules      Flops with submodules
========================  =========================  =======================
eq_factor_pipeline        13,293                     1,876
product_lane (each)       7,977                      971
mersenne_multiplier       5,221                      310
round_sequencer           1,436                      121
operand_stage             657                        438
digest_feedthrough        257                        257
========================  =========================  =======================

The equality-factor pipeline holds the point (372 flops), both tables (992 flops) and the builder's own multiplier, so it does not shrink with the lane count.

Array units (hierarchical run)
------------------------------

============================  =========  =======
Unit                          Cells      Flops
============================  =========  =======
bank_controller (each of 8)   1,485      190
ahb_registers                 2,554      596
command_crossing              1,715      565
stream_unload                 1,640      410
round_sum_tree                1,506      220
stream_load                   1,335      549
array_control                 1,010      182
digest_port_register (each)   258        257
============================  =========  =======
