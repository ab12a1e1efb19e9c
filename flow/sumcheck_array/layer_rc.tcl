# Top metal RC

# Restore the kit's wire figures before extraction and the drop analysis. set_layer_rc also writes
# each layer's sheet resistance into the database, so without this the final databases, and every
# grid analysis on them, would take the estimates' fitted figures from wire_rc.tcl.
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the sheet resistance of M7 (0.4 ohm a square), since the platform sets
# none and the drop analysis stops with PSM-0021 without it
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47030E-01
