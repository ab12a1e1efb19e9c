Tile placement with one lane
============================

This run placed the one-lane tile that the first synthesis chose, in a clean checkout at commit b5bf530 through the CI target, with four threads.
The outline follows the scan netlist at 58% and 1.6 : 1.

===========================  ==============  ==============
Figure                       Two lanes       One lane
===========================  ==============  ==============
Cells after synthesis        34,710          26,861
Placed instances             37,658          30,302
Flops                        4,618           3,555
Core (um)                    71.8 x 114.8    62.5 x 100.2
Utilization, scan ties out   56.9%           56.9%
Placed WNS at SS             +69.7 ps        +42.0 ps
TNS                          0               0
===========================  ==============  ==============

The floorplan check passed: signals end at M6, pins on their edges and in bit order, the digest band in the north 40% of the die, every flop a scan flop with its enable on scan_en.
The worst path starts at u_eq_factor_pipeline.phase[2] and ends at the builder's factor register, as with two lanes.
The placed WNS is reported before the clock tree, with ideal clocks, and the figure is the flow's own report, not sign-off's.

Not run here: scan stitching, clock tree, routing.
