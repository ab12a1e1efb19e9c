# Clock tree preparation

# Estimate clock wires on M5, whose resistance is well under the platform's default for clock nets.
set_wire_rc -clock -layer M5
