# Hold padding trim and repair on the routed array

proc progress {message} {
  puts "eco_trim: [clock format [clock seconds] -format %T] $message"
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

# Estimate the nets that the repair changes from their placement. Global route is not
# started here, so that repair_timing does not stop with GRT-0703.
est::set_parasitics_src placement

# Keep the hold budgets of the earlier stages
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# Remove hold buffers from the paths that miss setup, one at a time, while their hold slack
# keeps 15 ps beyond the buffer's own delay at FF. The earlier stages moved some register
# clocks earlier, so that padding sized for the late clock now costs setup.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
  set buffers {}
  foreach pin [[$path_end path] pins] {
    set cell [file dirname [get_full_name $pin]]
    if {[regexp {^hold[0-9]+$} $cell] && [lsearch -exact $buffers $cell] < 0} {
      lappend buffers $cell
    }
  }
  lappend candidates {*}[lreverse $buffers]
}
set removed {}
foreach cell $candidates {
  if {[lsearch -exact $removed $cell] >= 0} {
    continue
  }
  set hold [get_property [get_pins $cell/Y] slack_min]
  set setup [get_property [get_pins $cell/Y] slack_max]
  if {![string is double -strict $hold] || $setup >= 5 || $hold < 35} {
    continue
  }
  remove_buffers $cell
  lappend removed $cell
}
progress "removed [llength $removed] hold buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, then setup and hold
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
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
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]
      && [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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

# Give each a guide over its pins, and rip up its wires. Incremental global route stops with
# GRT-0703 on this database, whose earlier stages moved pins under existing routes.
set tech [ord::get_db_tech]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set guided 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr guided
}
progress "rerouting $guided nets"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# List every net that is still without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
progress "[llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 9]"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
