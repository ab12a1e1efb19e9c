# Routed tile ECO

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %T] $message"
}

# Load the routed tile with its extracted parasitics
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
report_check_types -max_slew -max_cap -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Remove the fill
set block [ord::get_db_block]
remove_fillers

# Repair slew with a margin. Two long nets on BUFx10 drivers (a scan_en branch and a lane
# select, fanout 93 and 74) met the limit on global route parasitics and broke it by up to
# 50 ps once extracted, so the margin covers that gap.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose

# Repair setup and hold on the extracted parasitics, with the changed nets estimated from
# placement. The base flow can leave a path short of setup once extracted (-6.9 ps at SS into
# product_lane.a0[19], through a BUFx10 that drives 90 loads over a long net).
est::set_parasitics_src placement
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Close the incremental global route
global_route -end_incremental

# Route the whole tile again along new guides, as the flow's route stage does. A route of the
# changed nets and of every net of the cells within 2 um of them, among the wires of the others,
# stopped with DRT-1231 (g_lane[0].u_product_lane.q0[22]/SE without an access point).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
progress "routing every net again"
pin_access
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose"}]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$route_args
file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on any violation left in the router's report
if {![file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  error "eco: detailed route wrote no violation report"
}
set drc_file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
progress "$violations violations after detailed route"
if {$violations > 0} {
  error "eco: detailed route left $violations violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
