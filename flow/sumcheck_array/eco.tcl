# Routed array ECO

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %T] $message"
}

# Load the routed array with its extracted parasitics
progress "reading $::env(ECO_SOURCE)/6_final.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(ECO_SOURCE)/6_final.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Keep scan_en's hold budget of the clock tree stage
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]
report_check_types -max_slew -max_cap -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Remove the fill and record where every cell stands
set block [ord::get_db_block]
remove_fillers
set ::eco_before {}
set masters {}
foreach inst [$block getInsts] {
  dict set ::eco_before [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, then setup and hold, on the extracted parasitics. Sign-off read slews of up to
# 0.83 ns on a few long nets, setup misses on the operand bus into the tiles, and hold misses
# at the SRAM write data, which the flow's estimates had passed.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
# Lock every cell that the repair left as it was, so that only new and resized cells move. A
# first run without the lock moved 17,370 cells for the hold buffers, and its reroute took in
# nearly every net.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
progress "locked [llength $locked] unchanged cells"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Reroute the nets of every new or moved cell, but not those of their neighbours: with over
# 3,000 new cells, the neighbours took in nearly every net of the array
set ::eco_neighbours 0
source $::env(PROJECT_ROOT)/flow/common/eco_reroute.tcl
