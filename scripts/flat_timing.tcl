# Flat timing of the array with its tiles

set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$build/own_checks/flat_timing"}]/$mode/$corner
file mkdir $work

proc fail {message} {
  global mode corner
  puts "flat_timing: $message"
  puts "FLAT TIMING FAIL ($mode, $corner)"
  exit 1
}

# Return the override, the sign-off output or the flow's result, whichever exists first
proc pick {variable candidates} {
  if {[info exists ::env($variable)]} {
    set candidates [list $::env($variable)]
  }
  foreach path $candidates {
    if {[file isfile $path]} {
      return $path
    }
  }
  puts "flat_timing: missing [join $candidates { and }]"
  return ""
}

puts "flat_timing: $mode mode at $corner"
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail "FLAT_CORNER must be SS or FF and FLAT_MODE func or shift"
}

# Find the inputs
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set flow_tile $build/sumcheck_tile/results/asap7/sumcheck_tile/eco
set flow_top $build/sumcheck_array/results/asap7/sumcheck_array/eco_vt
set tile_netlist [pick FLAT_TILE_NETLIST [list $build/signoff/sumcheck_tile/layout/final.v $flow_tile/6_final.v]]
set top_netlist [pick FLAT_TOP_NETLIST [list $build/signoff/sumcheck_array/layout/final.v $flow_top/6_final.v]]
set tile_spef [pick FLAT_TILE_SPEF [list $build/signoff/sumcheck_tile/parasitics/$corner.spef $flow_tile/6_final.spef]]
set top_spef [pick FLAT_TOP_SPEF [list $build/signoff/sumcheck_array/parasitics/$corner.spef $flow_top/6_final.spef]]
# The mode's constraints as sign-off reads them, with the operand bus multicycle path in func mode
set sdcs [list $root/constraints/sumcheck_array_$mode.sdc]
if {$mode eq "func"} {
  lappend sdcs $root/constraints/sumcheck_array_func_multicycle.sdc
}
set sdc [join $sdcs]
foreach file $sdcs {
  if {![file isfile $file]} {
    puts "flat_timing: missing $file"
    set sdc ""
  }
}
if {"" in [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc]} {
  fail "cannot run without routed netlists and parasitics of both levels"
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

# Stop with a verdict on any error from here to the reports
if {[catch {
  # Read the views and both netlists, keeping a log to scan for link warnings
  foreach library $libraries {
    if {![file isfile $library]} {
      fail "missing $library"
    }
    read_liberty $library
  }
  puts "flat_timing: tile netlist $tile_netlist"
  log_begin $work/link.log
  read_verilog $tile_netlist
  puts "flat_timing: top netlist $top_netlist"
  read_verilog $top_netlist
  link_design sumcheck_array
  log_end
  set input [open $work/link.log]
  set mismatches [regexp -all -line {^Warning 200: .*} [read $input]]
  close $input
  if {$mismatches} {
    fail "$mismatches port connections differ in width between the netlists, see $work/link.log"
  }

  # Check that every tile instance is linked to the tile netlist
  foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {$instance eq "" || [get_property $instance ref_name] ne "sumcheck_tile" || [get_cells -quiet $tile/*] eq ""} {
      fail "$tile is not a linked instance of the tile netlist"
    }
  }
  puts "flat_timing: [llength [get_cells -hierarchical *]] instances across the hierarchy"

  # Read the parasitics of the top and of each tile instance, each with its own hierarchy divider
  foreach {path spef} [concat [list "" $top_spef] [join [lmap tile $tiles {list $tile $tile_spef}]]] {
    set divider /
    set input [open $spef]
    regexp -line {^\*DIVIDER\s+(\S)} [read $input 4096] -> divider
    close $input
    puts "flat_timing: [expr {$path eq "" ? "top" : $path}] parasitics $spef"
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
  set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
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
  set unannotated 0
  foreach {line count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $text] {
    incr unannotated $count
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    fail "no annotation count in $annotation"
  }
  puts "flat_timing: $unannotated drivers without full parasitics"

  # Report the worst paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $work/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $work/hold.rpt
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
  puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
  puts "flat_timing: paths in $work"
} message]} {
  fail "stopped: $message"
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
