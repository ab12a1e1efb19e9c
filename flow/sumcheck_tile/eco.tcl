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

# Remove the fill and record where every cell stands
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair slew with a margin. Two long nets on BUFx10 drivers (a scan_en branch and a lane
# select, fanout 93 and 74) met the limit on global route parasitics and broke it by up to
# 50 ps once extracted, so the margin covers that gap.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Collect the nets on every new or moved cell
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Add the nets of the cells beside each of their pins. The router finds no access point on a
# rerouted pin whose neighbours keep their wires (DRT-1231), so those are rerouted too.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set bucket_size [expr {4 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
}
set cells {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set neighbours {}
dict for {name inst} $cells {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $halo) / $bucket_size - 1}]
  set x1 [expr {([$box xMax] + $halo) / $bucket_size}]
  set y0 [expr {([$box yMin] - $halo) / $bucket_size - 1}]
  set y1 [expr {([$box yMax] + $halo) / $bucket_size}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      if {[dict exists $buckets "$x,$y"]} {
        foreach other [dict get $buckets "$x,$y"] {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Rip up their wires
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "rerouting [dict size $nets] nets around [dict size $cells] cells"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
