# Port arcs of the top's own timing, for comparison with its timing model

source [file join [file dirname [info script]] handoff_common.tcl]

# Check the inputs
set corner $::env(VIEW_CORNER)
require_files [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC)]

# Read the level as its model was written from it
progress "reading the $corner Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
progress "reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Take each arc from the worst path through the port. A setup arc is the data delay from the port
# less the capture clock delay plus the setup time, a hold arc the capture clock delay less the
# data delay plus the hold time, and a clock-to-output arc the arrival at the port.
proc port_arrival {port transition side} {
  set pin [sta::get_port_pin_error port $port]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
  return [$path arrival]
}

proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    utl::error FLW 961 "No $side path for $args."
  }
  return [lindex $ends 0]
}

set file [open $::env(VIEW_OUT) w]
puts $file [join {port arc transition clock value_ps slack_ps} \t]
foreach {name arc} $::env(VIEW_ARCS) {
  set port [get_ports $name]
  foreach transition {rise fall} {
    if {$arc eq "setup" || $arc eq "hold"} {
      set side [expr {$arc eq "setup" ? "max" : "min"}]
      set end [worst_end $side -${transition}_from $port]
      set data [expr {[$end data_arrival_time] - [port_arrival $port $transition $side]}]
      if {$arc eq "setup"} {
        set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
      } else {
        set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
      }
    } else {
      set end [worst_end max -${transition}_to $port]
      set value [$end data_arrival_time]
    }
    set clock [get_name [$end target_clk]]
    puts $file [join [list $name $arc $transition $clock \
      [format %.2f [sta::time_sta_ui $value]] [format %.2f [sta::time_sta_ui [$end slack]]]] \t]
  }
}
close $file
progress "wrote $::env(VIEW_OUT)"
