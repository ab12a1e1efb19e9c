Integration notes
=================

The array is delivered as one hardened block, sumcheck_array, with its eight sumcheck_tile instances and sixteen SRAMs inside.
This page lists what you need to place it in a chip.
The ports, registers and protocol are in the interface description.

Clocks
------

=======  ==========  ==============  ========================================================
Clock    Period      Shift period    Notes
=======  ==========  ==============  ========================================================
clk      893 ps      10 ns           Core, tiles, SRAMs, stream, digest and scan ports
hclk     2.0 ns      10 ns           AHB-Lite port only, asynchronous to clk
=======  ==========  ==============  ========================================================

Both clocks must run while either reset is asserted.
The constraints in constraints/ bound every path between the two clocks to one core period with set_max_delay and skip their hold checks, so your top-level constraints must not time them as related.

Resets
------

rst_n is asynchronous and is synchronized inside.
Hold it low for at least 16 clk cycles and 8 hclk cycles.
hresetn must be deasserted synchronously to hclk, as AMBA requires, and held low for at least 4 hclk cycles.
In scan mode both resets act straight from their pins.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, in the functional mode.

===========================================  ===========  ===========  ========
Ports                                        Input (ps)   Output (ps)  Clock
===========================================  ===========  ===========  ========
s_axis_*, m_axis_*                           447          447          clk
digest_in_*, digest_out_*                    402          402          clk
AHB-Lite ports and hresetn                   800          800          hclk
scan_in, scan_out, scan_en, scan_mode 3,000  3,000        clk (shift)
===========================================  ===========  ===========  ========

Minimum delays are 0 ps.
Inputs are taken as driven by a BUFx4 and outputs as loaded with 10 fF.

Digest bus
----------

The digest feedthrough enters on the west edge and leaves on the east edge in bit order, ten clk cycles later, with no stall.
Its latency across the row is part of the commitment engine's budget of eleven cycles, so do not add a register between the block and the engine on either side.

Scan
----

The block has full scan with chains of at most 250 flops and one clock domain each.
scan_in and scan_out are sumcheck_pkg::ARRAY_SCAN_CHAINS bits wide: 16 chains for each tile (tile k uses bits 16k to 16k + 15), then 24 chains on clk and 3 on hclk for the top's own flops.
Hold scan_en and scan_mode high to shift at 10 ns, and hold both low in functional mode.

Power
-----

The block is fed by a bump array at 50 um pitch, alternating VDD and VSS, over its whole area.
M8 and M9 carry power only, and signals use M1 to M7.
The static IR limit is 3% per rail at 1.25 times the virus vector's power in every tile instance, shared as 2.0% at the top and 0.4% in each tile at the virus power.
Each SRAM is counted as 5 mW.

Views
-----

``make signoff`` builds every level from the committed files and writes the hand-off views under build/: GDS, LEF, Liberty at the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode.
The tile's Liberty carries no internal power, so the top counts each tile by its own run's power.
The SRAM Liberty has a typical view only, so its timing at the slow and fast corners rests on a 10% derate and is an estimate.
