# Timing of the array, flat or by level

set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
set verdict [expr {[info exists ::env(FLAT_VERDICT)] ? $::env(FLAT_VERDICT) : 1}]
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$build/own_checks/flat_timing"}]/$mode/$corner
file mkdir $work

proc fail {message} {
  global mode corner level verdict
  puts "flat_timing: $message"
  if {$verdict eq "0"} {
    puts "TIMING REPORT FAIL ($level, $mode, $corner)"
  } else {
    puts "FLAT TIMING FAIL ($mode, $corner)"
  }
  exit 1
}

# Return the override, the sign-off output or the flow's result, whichever exists first
proc pick {variable candidates} {
  if {[info exists ::env($variable)]} {
    set candidates [list $::env($variable)]
  }
  foreach path $candidates {
    if {[file isfile $path]} {
      if {$path ne [lindex $candidates 0]} {
        puts "flat_timing: [lindex $candidates 0] missing, taking $path"
      }
      return $path
    }
  }
  puts "flat_timing: missing [join $candidates { and }]"
  return ""
}

puts "flat_timing: $mode mode at $corner"
if {$verdict eq "0"} {
  puts "flat_timing: $level level, reports only"
  if {$level ni {tile array flat} || $corner ni {SS TT FF} || $mode ni {func shift capture}} {
    fail "FLAT_LEVEL must be tile, array or flat, FLAT_CORNER SS, TT or FF and FLAT_MODE func, shift or capture"
  }
} elseif {$verdict ne "1" || $level ne "flat"} {
  fail "the pass or fail verdict needs FLAT_LEVEL=flat, or FLAT_VERDICT=0 for reports only"
} elseif {$corner ni {SS FF} || $mode ni {func shift capture}} {
  fail "FLAT_CORNER must be SS or FF and FLAT_MODE func, shift or capture"
}

# Find the inputs
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set flow_tile $build/sumcheck_tile/results/asap7/sumcheck_tile/eco
set flow_top $build/sumcheck_array/results/asap7/sumcheck_array/eco
set needed {}
if {$level ne "array"} {
  set tile_netlist [pick FLAT_TILE_NETLIST [list $build/signoff/sumcheck_tile/layout/final.v $flow_tile/6_final.v]]
  lappend needed $tile_netlist
}
if {$level ne "tile"} {
  set top_netlist [pick FLAT_TOP_NETLIST [list $build/signoff/sumcheck_array/layout/final.v $flow_top/6_final.v]]
  lappend needed $top_netlist
}
if {$level ne "array"} {
  set tile_spef [pick FLAT_TILE_SPEF [list $build/signoff/sumcheck_tile/parasitics/$corner.spef $flow_tile/6_final.spef]]
  lappend needed $tile_spef
}
if {$level ne "tile"} {
  set top_spef [pick FLAT_TOP_SPEF [list $build/signoff/sumcheck_array/parasitics/$corner.spef $flow_top/6_final.spef]]
  lappend needed $top_spef
}
# Take the tile's Liberty view of the corner at the array level
if {$level eq "array"} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  set tile_view [pick FLAT_TILE_VIEW [list $build/sumcheck_tile/views/sumcheck_tile_$view.lib]]
  lappend needed $tile_view
}
# The mode's constraints as sign-off reads them, with the operand bus multicycle path in func mode
set design [expr {$level eq "tile" ? "sumcheck_tile" : "sumcheck_array"}]
set sdcs [list $root/constraints/${design}_$mode.sdc]
if {$mode eq "func" && $design eq "sumcheck_array"} {
  lappend sdcs $root/constraints/sumcheck_array_func_multicycle.sdc
}
set sdc [join $sdcs]
foreach file $sdcs {
  if {![file isfile $file]} {
    puts "flat_timing: missing $file"
    set sdc ""
  }
}
if {"" in [concat $needed [list $sdc]]} {
  if {$level eq "flat"} {
    fail "cannot run without routed netlists and parasitics of both levels"
  }
  fail "cannot run without the routed netlist, parasitics and views of the $level level"
}

# Copy the sequential views without the clock gates' when conditions. With ENA or SE held
# at 1, OpenSTA passes no rising edge through such an arc and the gated registers go untimed.
set libraries {}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file isfile $seq]} {
    fail "missing $seq"
  }
  set input [open $seq]
  set text [read $input]
  close $input
  set cleared [regsub -all {(timing_type : combinational_\w+;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $work/[file tail $seq]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  puts "flat_timing: [file tail $seq] with $cleared clock-gate conditions cleared"
  lappend libraries $copy
}
lappend libraries $lib_dir/fakeram_256x128.lib
if {$level eq "array"} {
  lappend libraries $tile_view
}

# Stop with a verdict on any error from here to the reports
if {[catch {
  # Read the views and the level's netlists, keeping a log to scan for link warnings
  foreach library $libraries {
    if {![file isfile $library]} {
      fail "missing $library"
    }
    read_liberty $library
  }
  if {$verdict eq "0"} {
    puts "flat_timing: SRAM view $lib_dir/fakeram_256x128.lib"
  }
  if {$level eq "array"} {
    puts "flat_timing: tile view $tile_view"
  }
  log_begin $work/link.log
  if {$level ne "array"} {
    puts "flat_timing: tile netlist $tile_netlist"
    read_verilog $tile_netlist
  }
  if {$level ne "tile"} {
    puts "flat_timing: top netlist $top_netlist"
    read_verilog $top_netlist
  }
  link_design $design
  log_end
  set input [open $work/link.log]
  set mismatches [regexp -all -line {^Warning 200: .*} [read $input]]
  close $input
  if {$mismatches} {
    fail "$mismatches port connections differ in width between the netlists, see $work/link.log"
  }

  # Check that every tile instance is linked to the tile netlist, or to its view at the array level
  if {$level eq "flat"} {
    foreach tile $tiles {
      set instance [get_cells -quiet $tile]
      if {$instance eq "" || [get_property $instance ref_name] ne "sumcheck_tile" || [get_cells -quiet $tile/*] eq ""} {
        fail "$tile is not a linked instance of the tile netlist"
      }
    }
  } elseif {$level eq "array"} {
    foreach tile $tiles {
      set instance [get_cells -quiet $tile]
      if {$instance eq "" || [get_property $instance ref_name] ne "sumcheck_tile" || [get_cells -quiet $tile/*] ne ""} {
        fail "$tile is not an instance of the tile's Liberty view"
      }
    }
  }
  puts "flat_timing: [llength [get_cells -hierarchical *]] instances across the hierarchy"

  # Read the level's parasitics, flat with those of each tile instance, each with its own hierarchy divider
  if {$level eq "tile"} {
    set parasitics [list tile "" $tile_spef]
  } else {
    set parasitics [list top "" $top_spef]
  }
  if {$level eq "flat"} {
    foreach tile $tiles {
      lappend parasitics $tile $tile $tile_spef
    }
  }
  foreach {label path spef} $parasitics {
    set divider /
    set input [open $spef]
    regexp -line {^\*DIVIDER\s+(\S)} [read $input 4096] -> divider
    close $input
    puts "flat_timing: $label parasitics $spef"
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }

  # Read the mode's constraints as sign-off does, with the tree built
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  foreach file $sdcs {
    puts "flat_timing: constraints $file"
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  # Derate the SRAM's typical-only view like every such instance at sign-off
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

  # Count unannotated and partly annotated drivers
  set annotation $work/annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set input [open $annotation]
  set text [read $input]
  close $input
  set listed 0
  foreach {line count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $text] {
    incr listed $count
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail "no annotation count in $annotation"
  }

  # Set apart the listed drivers that drive nothing (dummy clock loads, unused input bits), which
  # have no net to annotate. Every other listed driver fails the check.
  set names [regexp -all -inline -line {^ \S+$} $text]
  if {[llength $names] != $listed} {
    fail "$annotation lists [llength $names] drivers against its count of $listed"
  }
  set unannotated 0
  set unloaded 0
  set output [open $work/unannotated.txt w]
  foreach name $names {
    set name [string trim $name]
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
    }
    if {$driver eq ""} {
      close $output
      fail "cannot find the listed driver $name"
    }
    set loads 0
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
        incr loads
      }
    }
    if {$loads} {
      incr unannotated
      puts $output "$name without parasitics, $loads loads"
    } else {
      incr unloaded
      puts $output "$name drives nothing"
    }
  }
  close $output
  puts "flat_timing: $listed drivers listed without parasitics, $unloaded of them drive nothing"
  puts "flat_timing: $unannotated drivers with loads and without full parasitics (see $work/unannotated.txt)"

  # Report the worst paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $work/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $work/hold.rpt
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
  puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold $hold_total]

  # Write the figures with the number of paths in each report, so that a cut report shows
  set output [open $work/slack.rpt w]
  foreach {check delay worst total} [list setup max $setup $setup_total hold min $hold $hold_total] {
    puts $output [format "%s worst slack %.1f ps" $check $worst]
    puts $output [format "%s total negative slack %.1f ps" $check $total]
    puts $output "$check paths [llength [find_timing_paths -path_delay $delay -group_path_count 5]]"
  }
  close $output
  puts "flat_timing: paths in $work"
} message]} {
  fail "stopped: $message"
}

if {$verdict eq "0"} {
  puts "TIMING REPORTS WRITTEN ($level, $mode, $corner)"
  exit 0
}

# Judge
set problems {}
if {$unannotated > 0} {
  lappend problems "$unannotated drivers without full parasitics"
}
if {$setup < 0} {
  lappend problems [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend problems [format "hold slack %.1f ps" $hold]
}
if {[llength $problems]} {
  fail [join $problems ", "]
}
puts [format "FLAT TIMING PASS (%s, %s): setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
