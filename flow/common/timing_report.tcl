# Placed timing and cell summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
# Constraints read after the stage's own, such as the array's operand bus multicycle path
if {[info exists ::env(REPORT_EXTRA_SDC)] && $::env(REPORT_EXTRA_SDC) ne ""} {
  foreach file $::env(REPORT_EXTRA_SDC) {
    puts "report: constraints $file"
    source $file
  }
}
estimate_parasitics -placement

# Setup at the slow corner and hold at the fast corner
puts "report: setup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts "report: hold, fast corner"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1

# Count cells by kind and flavour
set counts {cells 0 flops 0 clock_gates 0 L 0 R 0 SL 0 taps 0 ties 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  if {[string match TIE* $master]} {
    dict incr counts ties
  }
  dict incr counts cells
  if {[string match SDF* $master] || [string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
puts "report: cells [dict get $counts cells] (without [dict get $counts taps] taps), flops [dict get $counts flops], clock gates [dict get $counts clock_gates], ties [dict get $counts ties]"
foreach flavour {L R SL} {
  puts [format "report: %-2s %6d cells, %.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / [dict get $counts cells]}]]
}
report_design_area
