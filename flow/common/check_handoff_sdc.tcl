# Check of the hand-off constraints on the hand-off netlist

source [file join [file dirname [info script]] handoff_common.tcl]

# Check the inputs
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
require_files [concat $lefs $::env(VIEW_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(VIEW_SLACKS)]

# Read the netlist view with its extraction
progress "reading the $::env(VIEW_CORNER) Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $lefs {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
progress "reading $::env(VIEW_NETLIST)"
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

# Read the hand-off constraints alone
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  utl::error FLW 956 "The clock arrival helper is loaded before the hand-off constraints."
}
progress "reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
progress "read $::env(VIEW_SDC)"
write_port_slacks $::env(VIEW_WORK)/[file tail $::env(VIEW_SDC)].slacks

# Compare the port slacks with those of the committed constraints
proc slack_table {path} {
  set table {}
  foreach line [split [string trim [read_text $path]] \n] {
    lassign [split $line \t] port setup hold
    dict set table $port [list $setup $hold]
  }
  return $table
}
set committed [slack_table $::env(VIEW_SLACKS)]
set handoff [slack_table $::env(VIEW_WORK)/[file tail $::env(VIEW_SDC)].slacks]
if {[lsort [dict keys $committed]] ne [lsort [dict keys $handoff]]} {
  utl::error FLW 957 "The netlist view has other ports than the layout."
}
# A port without any path has no slack in the database, but a netlist read alone can give it
# one, so such a port is searched for paths instead.
proc has_paths {port side} {
  set direction [get_property [get_ports $port] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  return [llength [find_timing_paths $option [get_ports $port] -path_delay $side]]
}

set worst 0.0
set worst_port ""
set timed 0
set pathless 0
dict for {port slacks} $committed {
  foreach value $slacks other [dict get $handoff $port] side {max min} {
    if {"INF" in [list $value $other]} {
      if {$value ne $other && ($other eq "INF" || [has_paths $port $side])} {
        utl::error FLW 958 "$port is timed under one set of constraints only ($value, $other)."
      }
      incr pathless
      continue
    }
    incr timed
    set difference [expr {abs($value - $other)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port $port
    }
  }
}
if {!$timed} {
  utl::error FLW 959 "No port path is timed."
}
set summary "[dict size $committed] ports, $timed slacks compared, $pathless without paths, largest difference [format %.4f $worst] ps at $worst_port"
if {$worst > 0.01} {
  utl::error FLW 960 "The hand-off constraints move a port slack: $summary."
}
progress "port slacks match the committed constraints: $summary"
