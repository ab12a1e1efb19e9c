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

# Remove the fill and record every cell's place and master, and every net's pins
set block [ord::get_db_block]
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set ::eco_before {}
set ::eco_masters {}
foreach inst [$block getInsts] {
  dict set ::eco_before [$inst getName] [$inst getLocation]
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}
set ::eco_net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_net_pins [$net getName] [net_pins $net]
  }
}

# Strengthen register tree buffers whose leaves see a slow edge. One BUFx8 drives 13 leaves
# 50 to 80 um away with a 240 ps slew, and the stream load registers below it reach their clock
# pins 51 ps after the port registers' mean at SS.
proc micron_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach inst [get_cells clkbuf_*] {
  set name [get_full_name $inst]
  if {[string match clkbuf_leaf_* $name] || [get_property $inst ref_name] ne "BUFx8_ASAP7_75t_L"} {
    continue
  }
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 150} {
    replace_cell $name BUFx12f_ASAP7_75t_L
    progress "$name to BUFx12f, its loads' slew was [format %.0f $worst] ps"
  }
}

# Move each register clock pin that lies far from its leaf buffer to the nearest leaf. One
# command register sits 55 um from its leaf and sees a 135 ps clock slew.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> clock]} {
    dict lappend leaves $clock $inst
  }
}
dict for {clock group} $leaves {
  foreach leaf $group {
    set net [[$leaf findITerm Y] getNet]
    set origin [$leaf getLocation]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set best [micron_distance [$inst getLocation] $origin]
      if {$best <= 30} {
        continue
      }
      set nearest $leaf
      foreach other $group {
        set distance [micron_distance [$inst getLocation] [$other getLocation]]
        if {$distance < $best} {
          set nearest $other
          set best $distance
        }
      }
      if {$nearest ne $leaf} {
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        progress "[$inst getName] clock from [$leaf getName] to [$nearest getName], [format %.1f $best] um away"
      }
    }
  }
}

# Rebuild the digest input's hold padding with delay cells. Seven BUFx2 on each of its 257
# bits toggle every cycle in the north-west corner, the farthest point from a VDD bump, and
# carry 1.6 mW of the corner's 2.2 mW.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(hold|input)[0-9]+$} [$inst getName]]} {
      if {[string match hold* [$inst getName]]} {
        lappend ::chain_buffers [$inst getName]
      }
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set ::chain_buffers {}
set digest_loads {}
foreach bterm [$block getBTerms] {
  if {[string match digest_in_* [$bterm getName]]} {
    lappend digest_loads {*}[chain_loads [$bterm getNet]]
  }
}
set padding $::chain_buffers
progress "removing [llength $padding] hold buffers from the digest input"
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# Pad the hold paths into each pin with delay cells, the largest that keeps setup. The slack
# properties are in ps and take the worst corner.
set ::hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set ::pad_count 0
proc pad_hold {pin hold_target setup_target} {
  set location [[[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {double([lindex $location 0]) / $dbu}]
  set y [expr {double([lindex $location 1]) / $dbu}]
  for {set step 0} {$step < 8 && [get_property [get_pins $pin] slack_min] < $hold_target} {incr step} {
    set placed 0
    foreach cell $::hold_cells {
      set name "hold_pad_$::pad_count"
      incr ::pad_count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
      if {[get_property [get_pins $pin] slack_max] >= $setup_target} {
        set placed 1
        break
      }
      remove_buffers $name
    }
    if {!$placed} {
      break
    }
  }
  return [get_property [get_pins $pin] slack_min]
}
set worst_pad 1e9
foreach endpoint $digest_loads {
  set worst_pad [expr {min($worst_pad, [pad_hold $endpoint 15 20])}]
}
progress "digest input padded with $::pad_count delay cells, worst hold slack [format %.1f $worst_pad] ps"

# Repair slew, then setup and hold, on the extracted parasitics. Sign-off read slews of up to
# 0.83 ns on a few long nets, setup misses on the operand bus into the tiles, and hold misses
# at the SRAM write data, which the flow's estimates had passed.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose

# Time rst_n for hold as the shift mode does. The tester drives it there as a data input
# into the core reset synchronizer, which missed hold by 70 ps at SS.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
foreach endpoint [chain_loads [[$block findBTerm rst_n] getNet]] {
  set slack [get_property [get_pins $endpoint] slack_min]
  if {[string is double -strict $slack] && $slack < 15} {
    progress "rst_n into $endpoint: hold [format %.1f $slack] ps, [format %.1f [pad_hold $endpoint 15 20]] ps after padding"
  }
}

# Lock every cell that the repair left as it was, so that only new and resized cells move. A
# first run without the lock moved 17,370 cells for the hold buffers, and its reroute took in
# nearly every net.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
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
