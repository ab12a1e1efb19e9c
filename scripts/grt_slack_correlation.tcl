# Setup slack at global route against the routed and extracted design

proc fail {message} {
  puts "GRT SLACK FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty $what $path"
  }
}

set stage [setting GRT_SLACK_STAGE]
if {$stage ni {global_route final}} {
  fail "GRT_SLACK_STAGE is $stage, not global_route or final"
}
set odb [setting GRT_SLACK_ODB]
set sdc [setting GRT_SLACK_SDC]
set work [setting GRT_SLACK_WORK]
set count [setting GRT_SLACK_PATHS 100]
need_file $odb database
foreach file $sdc {
  need_file $file constraints
}
if {$stage eq "final"} {
  set spef [setting GRT_SLACK_SPEF]
  need_file $spef SPEF
  need_file $work/global_route.tsv "global route slacks"
} else {
  set settings [setting GRT_SLACK_SETTINGS [expr {[info exists ::env(LAYER_PARASITICS_FILE)] && \
    $::env(LAYER_PARASITICS_FILE) ne "" ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]]
  need_file $settings "wire RC settings"
}
file mkdir $work

# Read the design as the flow does, with both corners
puts "grt_slack: $stage on $odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set corner_args [expr {[info exists ::env(CORNERS)] ? [list -corner [lindex $::env(CORNERS) 0]] : {}}]

# Parasitics of the stage
if {$stage eq "global_route"} {
  puts "grt_slack: settings $settings"
  source $settings
  if {![grt::have_routes]} {
    fail "$odb holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  puts "grt_slack: reading $spef"
  read_spef $spef
}

# Read the constraints on the stage's parasitics, since the port delays refer to the register
# nearest the clock's mean arrival
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Setup slack of every endpoint at the slow corner
set ends [find_timing_paths -path_delay max {*}$corner_args -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {![llength $ends]} {
  fail "no constrained endpoint in $odb"
}
# The start's arrival holds the launch clock and the clock-to-output delay, the capture clock its
# insertion at the endpoint, so that a change of slack splits into clock and data path
set out [open $work/$stage.tsv w]
puts $out "endpoint\tslack_ps\tarrival_ps\tstart_arrival_ps\tcapture_clock_ps\tstart"
foreach end $ends {
  set start [[$end path] start_path]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" [get_full_name [$end pin]] \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
    [sta::time_sta_ui [$start arrival]] [sta::time_sta_ui [$end target_clk_delay]] \
    [get_full_name [$start pin]]]
}
close $out
puts "grt_slack: [llength $ends] endpoints written to $work/$stage.tsv"

if {$stage eq "final"} {
  # Read back the global route's slacks
  set input [open $work/global_route.tsv]
  gets $input
  set grt_rank 0
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "unparsed line in $work/global_route.tsv: $line"
    }
    lassign $fields pin slack arrival start_arrival capture start
    set grt_slack($pin) $slack
    set grt_parts($pin) [list [expr {$arrival - $start_arrival}] $start_arrival $capture]
    set grt_order($pin) [incr grt_rank]
  }
  close $input

  # Compare the worst endpoints after extraction
  set out [open $work/comparison.tsv w]
  puts $out "rank\tendpoint\tglobal_route_ps\tfinal_ps\tdifference_ps\tglobal_route_rank\tdata_path_change_ps\tstart_arrival_change_ps\tcapture_clock_change_ps"
  set differences {}
  set part_changes {{} {} {}}
  set missing 0
  set shared 0
  set rank 0
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    incr rank
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![info exists grt_slack($pin)]} {
      incr missing
      puts $out [format "%d\t%s\t\t%.2f\t\t" $rank $pin $slack]
      continue
    }
    set difference [expr {$slack - $grt_slack($pin)}]
    lappend differences $difference
    if {$grt_order($pin) <= $count} {
      incr shared
    }
    set start_arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
    set parts [list [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start_arrival}] $start_arrival \
      [sta::time_sta_ui [$end target_clk_delay]]]
    set changes {}
    foreach part $parts grt_part $grt_parts($pin) index {0 1 2} {
      set change [expr {$part - $grt_part}]
      lappend changes [format %+.2f $change]
      lset part_changes $index [concat [lindex $part_changes $index] $change]
    }
    puts $out [format "%d\t%s\t%.2f\t%.2f\t%+.2f\t%d\t%s" $rank $pin $grt_slack($pin) $slack $difference \
      $grt_order($pin) [join $changes \t]]
  }
  close $out
  if {![llength $differences]} {
    fail "none of the $rank worst endpoints has a slack at global route"
  }

  # Summary statistics of final less global route slack
  set sorted [lsort -real $differences]
  set n [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
  set deviation 0.0
  foreach value $sorted {
    set deviation [expr {$deviation + ($value - $mean) ** 2}]
  }
  set deviation [expr {sqrt($deviation / $n)}]
  set median [expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : \
    ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
  set optimistic 0
  foreach value $sorted {
    if {$value < 0} {
      incr optimistic
    }
  }
  puts [format "grt_slack: %d worst endpoints after extraction, %d matched, %d without a global route slack" \
    $rank $n $missing]
  puts [format "grt_slack: final less global route slack: mean %+.1f ps, median %+.1f ps, std %.1f ps, min %+.1f ps, max %+.1f ps" \
    $mean $median $deviation [lindex $sorted 0] [lindex $sorted end]]
  set means {}
  foreach values $part_changes {
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts [format "grt_slack: mean change from global route: data path %+.1f ps, start arrival (launch clock and clock-to-output) %+.1f ps, capture clock %+.1f ps" {*}$means]
  puts "grt_slack: $optimistic of $n endpoints have less slack after extraction than at global route"
  puts "grt_slack: $shared of them are among the global route's $count worst"
  puts "grt_slack: comparison written to $work/comparison.tsv"
}
puts "grt_slack: $stage done"
