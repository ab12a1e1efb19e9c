Array placement, clock tree and global route
============================================

The array was synthesized, floorplanned, placed and given its clock tree on the tile's final views (64.7 x 102.3 um tile, 609.3 x 218.7 um die), with four threads.
Global route did not converge and was stopped, so the top has no routed database.
The flow is that of commit e796f28; the picture runs/array_placed.png is the placement density map.

Test inputs timed at the core period
------------------------------------

The first placement, on views of the placed tile, read a WNS of -402.9 ps and a TNS of -726 ns.
Nearly all of it came from the test inputs, which the flow timed at the core period:

::

   scan_en (in) 447.0 -> 8 buffers -> u_digest_out.data_out[210]/SE   slack -402.9
   scan_mode -> reset bypass -> u_tile_7/rst_n                        slack -331.3
   hresetn -> reset bypass in u_command_crossing -> core_state[2]/D   slack -177.6

In the flow only, scan_mode is now held low and scan_en gets four core periods for setup; sign-off holds both ports low by case analysis, so neither exception is read there.
hresetn into clk, where it reaches only a synchronizer, is bounded at its 800 ps budget plus one period.

Long paths in the RTL
---------------------

With the test inputs settled, placement read -161.2 ps on 117 endpoints of one RTL path: the round-sum select in every bank controller fed the tree's first adders across up to 680 um (19 levels, 991 ps against 830 ps).
Registering each tile's sum in its bank controller removed it, and a later change took the m_axis_tready input off the unload's word-count decrement (-113.8 ps).

=========================================  ==============  ==============
Figure at placement, SS                    Before          After
=========================================  ==============  ==============
Synthesized cells with macros              30,565          30,406
Placed WNS                                 -139.2 ps       -133.5 ps
Placed TNS                                 -15.0 ns        -6.4 ns
=========================================  ==============  ==============

The figures after the change are of the round-sum fix only.
What remains at placement, apart from the word counter, is:

- scan_out and the tiles' scan_in (up to -146.9 ps), which read about 185 ps too pessimistic before the tree because the tile's arcs carry its insertion delay while the top's clock is ideal;
- m_axis_tdata (-95.1 ps), where each bank controller selects its head word by the current bank and the 8-to-1 unload select takes it 300 um in the same cycle;
- the SRAM enable and write data (up to -58 ps) and the tiles' opnd_in_data (up to -75.7 ps).

The placed WNS is therefore outside the goal of -45 ps.

Clock tree
----------

The stock tree put the eight tiles on one macro tree that split once, 83.4 ps apart, and the SRAMs on long branches, 387 ps early at FF.
The tile and SRAM clock pins now come off the stock tree, which balances the registers alone, and two spines of BUFx12f with mirrored branches and delay buffers at their roots reach them.

::

   Clock tree: registers at 480.0 ps, tile insertion 185.0 ps, tile pins aimed at 295.0 ps
   Clock tree: tile clock pins 1.4 ps apart
   Clock tree: SRAM spine with 3 delay buffers reaches the SRAM pins at 203.9 ps,
               56.4 ps before the registers at the fast corner
   repair: 3,206 setup endpoints, 902 hold endpoints, 4,973 hold buffers
   worst slack max -89.68 (SS)    worst slack min 10.17 (both corners)

The register tree is not balanced at the flanks.
The digest port registers sit in the 16.5 um flanks beside the tile row, at the far corners of the tree, and are clocked at about 572 ps against a mean of 490 ps at SS.
That is outside the port-register window of the sign-off clocks check, and it is what the 4,973 hold buffers on the digest hop paid for.

Global route
------------

Global route kept 360 to 391 gcells in overflow through 27 of its 30 extra iterations, 379 of them in the north-west corner (x 0 to 25 um, y 200 to 225 um), where the digest_in pins, their 257 registers in the flank and tile 0's digest pins meet.
The same corner routed without overflow on interim views, where repair had added 42 hold buffers.
The cause is the clock tree at the flanks, not the routing settings, so detailed routing was not started.
Feeding the late leaf buffers from one tree level higher was tried and taken back: it moved the digest registers to 720 ps and doubled the hold buffers.

Next: a balanced branch of its own for the flank registers, and a register stage in the unload's collection.
Not run: detailed route, final, GDS and the top's sign-off.

Placement after the RTL fixes
-----------------------------

The array was placed again at commit 305f3af, with the m_axis_tready counter and the one-hot word select in the RTL, on the tile views of commit a95db2f, in a clean checkout.

::

   tns max -4335.12
   worst slack max -152.33
   Startpoint: u_tile_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)

The worst endpoints are now the tiles' scan outputs on their way to the top's scan_out pins, about 390 ps of buffered wire from tile 0 to the south edge.
The tile's arc carries its own 184 ps of insertion delay while the top's clock is still ideal, so the path reads about 185 ps worse than it will after the clock tree, where the tile's clock pin arrives 185 ps ahead of the top's registers.
The worst path between registers is u_tile_5 to u_bank_ctrl_5.capture_data[6] at -8.1 ps.

============================  ============  ============  ============
Figure at placement, SS       e796f28       7464247       305f3af
============================  ============  ============  ============
Placed WNS                    -133.5 ps     -212.2 ps     -152.3 ps
Placed TNS                    -6.4 ns       -17.9 ns      -4.3 ns
Worst endpoint                scan_out      m_axis_tdata  scan_out
============================  ============  ============  ============

The placed WNS is still outside the goal of -45 ps as reported, and only the scan ports account for the difference.
The clock tree and routing of this placement were not run.
