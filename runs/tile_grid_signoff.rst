Tile with the denser grid: sign-off
===================================

The tile's first sign-off run left the static drop open at 0.64% against the tile's 0.4% share (tile_route_signoff.rst).
Commit ed231d1 halves the M5 strap pitch to 2.7 um and extends the doubled M6 straps from the south edge to four fifths of the core height, leaving the digest band with its M6 pins as it was.
The tile was then rebuilt from synthesis through routing, the slew ECO and its views, with eight threads, in a clean checkout of that flow, and signed off.

=================================  ===============  ===============
Figure                             First grid       Denser grid
=================================  ===============  ===============
Static drop, VDD                   0.645%           0.339%
Static drop, VSS                   0.630%           0.331%
Setup slack, func, SS              +29.3 ps         +28.7 ps
Hold slack, FF                     +6.4 ps          +6.0 ps
Power on the fold window           15.71 mW         15.74 mW
Cell area                          3,733 um2        3,734 um2
Signal wire                        135,858 um       136,080 um
Router violations after routing    0                0
=================================  ===============  ===============

::

   PASS  ir  drop/VDD: 0.33886 % (at most 0.4), 2.37 mV at u_digest_feedthrough.digest_out_data[116]
             drop/VSS: 0.33143 % (at most 0.4), 2.32 mV at u_digest_feedthrough.digest_out_data[109]

The worst drop has moved from the south edge to the digest band in the north-west corner, which kept its single M6 straps.
Global route had no overflow (M2 43%, M3 49%), and detailed routing ended with no violation.
With the two IR rows taken out of the pending list, ``signoff run signoff/sumcheck_tile.toml --record`` on this build ended:

::

   SIGNOFF PASS sumcheck_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv.

Not run here: flat timing across the levels, because the top is not routed.
