# Tile power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M7 straps the tile's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the whole core
# M5 runs at half the M7 pitch, because the drop at the south edge and in the north-west corner
# came from the width of the M5 mesh between the M7 pins.
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $strap_pitch -offset 1.35

# Double the M6 straps from the south edge to four fifths of the core height, over the operand
# stage, the lane and the eq tables, and leave the digest band with its pins on M6 as it is
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core dy]) / $dbu}]
set band_straps [expr {int(0.8 * $core_height / $strap_pitch)}]
set band_offset [expr {0.513 + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset $band_offset -number_of_straps $band_straps

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, since pdngen's default array breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
