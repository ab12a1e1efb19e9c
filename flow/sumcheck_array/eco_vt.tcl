# Threshold-voltage swap on the closing ECO's routed array: slows the scan input buffers whose
# shift-mode hold is short at the fast corner. A cell of another flavour has the same layout
# outline and pins, so the routing stands and only the GDS and extraction are made again.

proc progress {message} {
  puts "eco_vt: [clock format [clock seconds] -format %T] $message"
}

# Load the closing ECO's database with its extracted parasitics, then the shift-mode constraints
progress "reading $::env(ECO_SOURCE)/6_final.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ARRAY_SHIFT_SDC)
set_propagated_clock [all_clocks]

# Hold slack at the fast corner, in ps, at a pin
proc hold_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack]} {
    error "eco_vt: no hold slack at $pin"
  }
  return $slack
}

# Swap each scan input buffer whose hold slack is under the margin to the slowest flavour of its
# cell that the flow allows (RVT). The margin covers the difference between this session's
# extraction, one for both corners, and sign-off's own at the fast corner.
set margin 10.0
set block [ord::get_db_block]
set swapped {}
foreach port [get_ports {scan_in*}] {
  set port_name [get_full_name $port]
  set net [$block findNet $port_name]
  if {$net eq "NULL"} {
    error "eco_vt: no net on port $port_name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF\w+_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    set output "[$inst getName]/Y"
    set before [hold_slack $output]
    if {$before >= $margin} {
      continue
    }
    regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower
    set slower_master [[ord::get_db] findMaster $slower]
    if {$slower_master eq "NULL"} {
      error "eco_vt: no master $slower"
    }
    $inst swapMaster $slower_master
    set after [hold_slack $output]
    progress [format "%s: %s %s to %s, hold %.1f ps to %.1f ps" $port_name [$inst getName] $master $slower $before $after]
    lappend swapped [$inst getName]
  }
}
progress "[llength $swapped] buffers swapped"
if {[llength $swapped] == 0} {
  error "eco_vt: no scan input buffer was under the margin of $margin ps"
}
report_worst_slack -min -digits 1
check_placement

# Save the database for the final report of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
