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
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $strap_pitch -offset 1.35

# Double the M6 straps over the lanes and the eq tables, which lie between the operand stage
# along the south edge and the digest band, from a tenth to four fifths of the core height
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core dy]) / $dbu}]
set band_bottom [expr {0.1 * $core_height}]
set band_straps [expr {int(0.7 * $core_height / $strap_pitch)}]
set band_offset [expr {ceil($band_bottom / $strap_pitch) * $strap_pitch + 0.513 + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset $band_offset -number_of_straps $band_straps

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, since pdngen's default array breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
