# Flow check

set failures 0
proc progress {message} {
  puts "flow check: [clock format [clock seconds] -format %T] $message"
}
proc fail {message} {
  global failures
  puts "FLOW CHECK FAIL: $message"
  incr failures
}

# Load the placed design
progress "reading $::env(CHECK_ODB)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the constraints of the mode
progress "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

# Lift scan_en from clock gates that it holds open. OpenSTA passes no clock edge through a gate
# whose test enable is held high, which would leave its registers unclocked here, while sign-off
# times them.
set held_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sta::pin_sim_logic_value [get_pins [$inst getName]/SE]] eq "1"} {
    incr held_gates
  }
}
if {$held_gates} {
  progress "releasing scan_en on $held_gates clock gates"
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports scan_en]
}

# Look for unconstrained endpoints and unclocked registers
progress "endpoints"
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
  fail "$count unconstrained endpoints: [lrange [lmap {line name} [regexp -all -inline -line {^  (\S+)$} $report] {set name}] 0 9]"
}
if {[regexp {There (?:are|is) (\d+) unclocked} $report -> count]} {
  fail "$count register clock pins without a clock"
}
if {[regexp {There (?:are|is) (\d+) combinational loop} $report -> count]} {
  fail "$count combinational loops"
}

# Check that every macro is placed, inside the core, on the manufacturing grid and alone
progress "macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
progress "[llength $macros] macros"

# Check that every supply pin reaches a supply net, and that every supply net has a grid
progress "supplies"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins on no supply net: [lrange $loose 0 4]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    fail "supply [$net getName] has no grid or no pins"
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply [$net getName]: $message"
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL: $failures problems in [file tail $::env(CHECK_SDC)]"
} else {
  progress "[file tail $::env(CHECK_SDC)] clean"
}
