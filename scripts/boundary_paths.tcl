# Tile boundary paths through the tile's view and in the tile alone

set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build
set part [expr {[info exists ::env(BOUNDARY_PART)] ? $::env(BOUNDARY_PART) : "view"}]
set view [expr {[info exists ::env(BOUNDARY_VIEW)] ? $::env(BOUNDARY_VIEW) : "$build/sumcheck_tile/views/sumcheck_tile_slow.lib"}]
set work [expr {[info exists ::env(BOUNDARY_WORK)] ? $::env(BOUNDARY_WORK) : "$build/boundary_paths"}]
file mkdir $work
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM

set setup_from {u_bank_ctrl_7.current_bank$_SDFFE_PN0P_/CLK}
set setup_pin {opnd_in_data[13]}
set setup_register {u_operand_stage.u_in_buffer.out_data[13]$_DFFE_PP_}
set hold_pin {opnd_out_data[36]}
set hold_register {u_bank_ctrl_7.capture_data[36]$_DFF_P_}

proc fail {message} {
  puts "boundary_paths: $message"
  exit 1
}

# Read the slow corner, with the clock gates' conditions cleared as the flat timing check does
puts "boundary_paths: $part at SS"
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp.lib.gz
  }
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  set input [open $seq]
  set text [read $input]
  close $input
  regsub -all {(timing_type : combinational_\w+;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $work/[file tail $seq]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_liberty $copy
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1

if {$part eq "view"} {
  # Top with the tile's view, as its sign-off reads it
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $view
  read_verilog $build/signoff/sumcheck_array/layout/final.v
  link_design sumcheck_array
  read_spef $build/signoff/sumcheck_array/parasitics/SS.spef
  read_sdc $root/constraints/sumcheck_array_func.sdc
  read_sdc $root/constraints/sumcheck_array_func_multicycle.sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -from $setup_from -to u_tile_7/$setup_pin -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $work/view_setup.rpt
  report_checks -path_delay min -through u_tile_7/$hold_pin -to $hold_register/D -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $work/view_hold.rpt
  puts [format "boundary_paths: view setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
} elseif {$part eq "tile"} {
  # Tile alone, timed from its pins as write_timing_model times it
  read_verilog $build/signoff/sumcheck_tile/layout/final.v
  link_design sumcheck_tile
  read_spef $build/signoff/sumcheck_tile/parasitics/SS.spef
  set sdc $work/sumcheck_tile_views.sdc
  set input [open $root/constraints/sumcheck_tile_func.sdc]
  set output [open $sdc w]
  foreach line [split [read $input] \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  unset ::env(SIGNOFF_MODE)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_load 10.6 [get_ports $hold_pin]

  # Input setup with the derates, with an ideal and a slow edge, then without the derates
  foreach {name edge} {derated_ideal 0 derated_slow 159.6} {
    set_input_transition $edge [get_ports $setup_pin]
    report_checks -path_delay max -from [get_ports $setup_pin] -to $setup_register/D -format full_clock_expanded \
      -fields {slew cap} -digits 1 > $work/tile_setup_$name.rpt
  }
  set_input_transition 78.7 [get_ports clk]
  report_checks -path_delay min -to [get_ports $hold_pin] -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $work/tile_hold_clock_edge.rpt
  set_input_transition 0 [get_ports clk]
  set_input_transition 0 [get_ports $setup_pin]
  unset_timing_derate
  report_checks -path_delay max -from [get_ports $setup_pin] -to $setup_register/D -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $work/tile_setup_nominal.rpt
} else {
  fail "BOUNDARY_PART must be view or tile"
}
puts "boundary_paths: reports in $work"
