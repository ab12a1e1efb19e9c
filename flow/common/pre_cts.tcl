# Clock tree preparation

# Stitch the scan chains on the placed flops, so that the tree and the repair after it see them
source [file join [file dirname [info script]] scan_stitch.tcl]

# Estimate clock wires on M5, whose resistance is well under the platform's default for clock nets.
set_wire_rc -clock -layer M5
