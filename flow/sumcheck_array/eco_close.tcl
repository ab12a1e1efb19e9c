# Closing ECO on the routed array

proc progress {message} {
  puts "eco_close: [clock format [clock seconds] -format %T] $message"
}

# Load the routed database with its extracted parasitics. The parasitics are read before
# the constraints, so that the port budgets count from the registers' extracted clock arrival.
progress "reading $::env(ECO_SOURCE)/6_final.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate the nets that the repair changes from their placement. Global route is started only
# after the repair, since repair_timing stopped with GRT-0703 while it ran incrementally.
est::set_parasitics_src placement

# Take scan_en's setup paths out of the repair. Sign-off holds scan_en constant in both modes, and
# at global route its paths into the tiles and the register port read -38 to -66 ps and took
# most of the repair's passes.
set_false_path -setup -from [get_ports scan_en]

# Keep the hold budgets of the earlier stages: scan_en from 200 ps after the clock, and rst_n
# timed for hold as in shift mode, where the tester drives it as data
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Remove the fill and record every cell's place and master, and every net's pins
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins_before [$net getName] [net_pins $net]
  }
}

# Let hold repair use the delay cells, as the tree stage does
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Repair slew, then setup and hold
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Place the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]
      && [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the nets of new, moved and resized cells, every net whose pins changed, and every
# net without wires
set nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]
      && [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
    continue
  }
  set pins [net_pins $net]
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins
      || ([$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1)} {
    dict set nets $name $net
  }
}
progress "$changed_cells new, moved or resized cells, [dict size $nets] nets to route"

# Rip up each and remove its guides, and run the global router, which routes the nets that have
# no guide: here only these, while every other net keeps its wires and guides. Guides drawn by
# hand over a net's pins made detailed route stop in its guide tile pass (a length error, then a
# segmentation fault in FlexDRWorker::processPathSeg), and incremental global route, which takes
# up only the nets that its callbacks mark, wrote no guide for these.
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_close_congestion.rpt
set unguided {}
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
progress "[llength $unguided] of [dict size $nets] nets without a guide after global route: [lrange $unguided 0 9]"
if {[llength $unguided] > 0} {
  error "eco_close: [llength $unguided] nets without a guide"
}
progress "routing [dict size $nets] nets: [lrange [dict keys $nets] 0 9]"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_close_drc.rpt -droute_end_iter 64 -verbose 1

# List every net that is still without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
progress "[llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 9]"
if {[llength $unrouted] > 0} {
  error "eco_close: [llength $unrouted] nets without wires"
}

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
