# Derated input arcs of a timing view

proc progress {message} {
  puts "view arcs: [clock format [clock seconds] -format %T] $message"
}

# Read one corner only, as the view itself was written
set corner $::env(VIEW_CORNER)
set library_lists {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES}
if {[info exists ::env(VIEW_LIBS)]} {
  set libraries $::env(VIEW_LIBS)
} else {
  set libraries $::env([dict get $library_lists $corner])
}
progress "reading the $corner Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# Load the level as the view was written from it
progress "reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Time every data input from the edge of each clock at its port, with no uncertainty, so that a
# path's slack gives its constraint: setup is the period less the setup slack, hold is the
# negated hold slack. write_timing_model takes the same constraints without the derates and
# with an ideal edge at the input.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_property $clock name]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_property $port name] ni $clock_ports} {
    lappend inputs $port
  }
}
set_clock_uncertainty 0 [all_clocks]

# Take each constraint from the paths that one clock launches at the pin and captures. A pin
# takes the zero delay only from the clock of its own constraints, because a delay with a
# reference pin can be replaced by one of its clock but not joined by one of another.
proc constraints {inputs} {
  set values {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set period [get_property $clock period]
    foreach port $inputs {
      if {[catch {set_input_delay -clock $clock 0 $port}]} {
        continue
      }
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} {
            continue
          }
          set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
          set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
          dict set values "[get_property $port name] $name $check $edge" $value
        }
      }
    }
  }
  return $values
}

# Take the constraints with the SDC's derates and the slowest input edge that the top may drive
set slew $::env(VIEW_INPUT_SLEW)
progress "timing [llength $inputs] inputs with the derates and a $slew ps input edge for setup"
set_input_transition -max $slew $inputs
set_input_transition -min 0 $inputs
set derated [constraints $inputs]

# Take them again as write_timing_model did, to check the method against the view
progress "timing them without derates and with ideal edges"
set_input_transition 0 $inputs
unset_timing_derate
set nominal [constraints $inputs]

# Write both for the Liberty rewrite
set table $::env(VIEW_ARCS)
set output [open $table w]
puts $output "pin\tclock\tcheck\tedge\tnominal_ps\tderated_ps"
dict for {key value} $nominal {
  lassign $key pin clock check edge
  puts $output [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" $pin $clock $check $edge $value [dict get $derated $key]]
}
close $output
progress "wrote [dict size $nominal] constraints to $table"
