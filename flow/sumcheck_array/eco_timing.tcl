# Routed array timing ECO

proc progress {message} {
  puts "eco_timing: [clock format [clock seconds] -format %T] $message"
}

# Load the first ECO's routed array with its extracted parasitics
progress "reading $::env(ECO_SOURCE)/6_final.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read every net's parasitics from the extraction, and estimate the nets that the repair
# changes from their placement. The first ECO had no parasitics on its new nets, so it judged
# a long net behind a new BUFx2 free and reached +10 ps where the extraction then read -61 ps.
read_spef $::env(ECO_SOURCE)/6_final.spef
est::set_parasitics_src placement
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Keep scan_en's hold budget of the clock tree stage
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]

# Time rst_n for hold as the shift mode does, where the tester drives it as data into the
# core reset synchronizer
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
report_check_types -max_slew -max_cap -max_fanout -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Remove the fill and record every cell's place and master, and every net's pins
set block [ord::get_db_block]
remove_fillers
set ::eco_before {}
set ::eco_masters {}
foreach inst [$block getInsts] {
  dict set ::eco_before [$inst getName] [$inst getLocation]
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}
set ::eco_net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set ::eco_net_pins [$net getName] [lsort $pins]
  }
}

# Move each register tree buffer whose leaves see a slow edge to the middle of its leaves. The
# first ECO's larger BUFx12f on one such branch was rerouted, and its leaves' slew rose to
# 295 ps, which put the stream load registers 69 ps after the port registers' mean at SS.
set dbu [$block getDbUnitsPerMicron]
foreach inst [get_cells clkbuf_*] {
  set name [get_full_name $inst]
  if {[string match clkbuf_leaf_* $name]} {
    continue
  }
  set worst 0
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$worst > 150 && [llength $xs] > 0} {
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])))}]
    [$block findInst $name] setLocation $x $y
    progress "$name moved to ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um, its loads' slew was [format %.0f $worst] ps"
  }
}

# Strengthen the flank leaves whose 64 registers see over 60 ps of clock slew at SS, about
# 53 ps at TT, where the limit is 60 ps
foreach inst [get_cells flank_leaf_*] {
  set name [get_full_name $inst]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 60} {
    replace_cell $name BUFx16f_ASAP7_75t_L
    progress "$name to BUFx16f, its registers' clock slew was [format %.1f $worst] ps"
  }
}

# Repair slew with scan_mode free. The flow holds scan_mode low, so repair_design and
# buffer_ports skip it, and its 131 fF net from the port to the eight tiles reached 0.83 ns.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lock every cell that the repair left as it was, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
      && [dict get $::eco_before $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Collect the nets of new, moved and resized cells, every net whose pins changed, and every
# net left without wires. Global route is started only now, since repair_timing stops with
# GRT-0703 while it runs incrementally, and the first ECO's padding cells, placed before it
# started, were never routed.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [$inst getLocation]
      && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $::eco_net_pins $name] || [dict get $::eco_net_pins $name] ne [lsort $pins]} {
    dict set nets $name $net
  } elseif {[$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1} {
    dict set nets $name $net
    incr unrouted
  }
}
progress "rerouting [dict size $nets] nets, $unrouted of them without wires"

# Rip up their wires, and reconnect a pin of each so that global route takes it up
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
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

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
