# Array power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, with the M9 straps as block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Cover the whole die with power-only meshes
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -extend_to_boundary

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm, since pdngen's default array sets them 34 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V8 cuts, since the default array breaks the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M8 mesh on the tiles' M7 pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::env(ARRAY_TILE_MASTER) \
  -grid_over_pg_pins -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M7 M8}

# Strap the SRAMs' M4 rails with M5
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(ARRAY_SRAM_MASTER) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.72 -pitch 1.68 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
