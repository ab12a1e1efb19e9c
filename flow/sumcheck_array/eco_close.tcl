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

# Time the scan inputs of the hclk chains from hclk, as shift mode does. Counted from clk they
# only reach hclk registers, where the crossing's false hold path took them out of hold repair,
# and shift mode then missed hold on scan_in[152] by 3.9 ps at FF. The clk delays stay, since a
# delay with a reference pin cannot be replaced; they reach only hclk registers.
set hclk_scan_in [get_ports {scan_in[152] scan_in[153] scan_in[154]}]
set_input_delay {*}[at_mean_arrival hclk] -add_delay -max 100 $hclk_scan_in
set_input_delay {*}[at_mean_arrival hclk] -add_delay -min 0 $hclk_scan_in
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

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

# Port register skew. Sign-off holds every register on a clk port path within 5% of the period
# (44.65 ps) of the port registers' mean arrival, and the stream unload's output registers, on the
# earliest leaves, missed it by 0.6 ps at SS. Give each leaf whose port registers arrive on average
# more than 15 ps before the mean one buffer of its own ahead of those registers.
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|hclk|scan_|rst_n|hresetn)} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set port_clock_pins {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && [get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
set port_mean [mean_arrival [dict values $port_clock_pins]]
set leaf_pins {}
dict for {name pin} $port_clock_pins {
  dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set skew_buffers 0
dict for {leaf pins} $leaf_pins {
  set leaf_mean [mean_arrival $pins]
  if {$leaf_mean < $port_mean - 15} {
    set x 0
    set y 0
    foreach pin $pins {
      # The database escapes the brackets of bus bits in flop names
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco_close: no instance $name in the database"
      }
      lassign [$inst getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $leaf] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name port_skew_$skew_buffers \
      -net_name port_skew_net_$skew_buffers
    incr skew_buffers
    progress [format "port skew: %d port registers of %s at %.1f ps, mean %.1f ps, behind port_skew_%d" \
      [llength $pins] $leaf $leaf_mean $port_mean [expr {$skew_buffers - 1}]]
  }
}
foreach net [$block getNets] {
  if {[string match port_skew_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
set port_after [lmap name [dict keys $port_clock_pins] {get_property [get_pins $name] arrival_max_rise}]
progress [format "port skew: %d buffers; %d clk port registers from %.1f to %.1f ps at the slow corner, mean %.1f ps" \
  $skew_buffers [dict size $port_clock_pins] [tcl::mathfunc::min {*}$port_after] [tcl::mathfunc::max {*}$port_after] \
  [expr {[tcl::mathop::+ {*}$port_after] / [llength $port_after]}]]

# Let hold repair use the delay cells, as the tree stage does
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Repair slew, then setup and hold
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
# Timing repair left a few new slew misses on the nets that it buffered: repair them again, and
# hold after them
repair_design -slew_margin 20 -cap_margin 10 -verbose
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
# no guide: here only these, while every other net keeps its guides. Guides drawn by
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
# Take the wires off every other net too, keeping its guide. Routing only the changed nets among
# the old wires stopped in the third pass of detailed route with DRT-1231 (a pin without access
# point) on a scan input whose net the ECO had not changed; the flow's own detailed route, which
# starts from no wires, never met it.
set kept_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr kept_guides
  }
}
progress "routing [dict size $nets] changed nets, and $kept_guides other nets again along their guides"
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
