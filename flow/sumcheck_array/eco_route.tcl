# Detailed route of the closing ECO, and the database that the flow's final report reads
#
# eco.tcl sources this with its changed nets unrouted, once it has saved that state as
# eco_route_start.odb. The router can stop with DRT-1231 (a pin without an access point) on a pin
# whose own nets kept their wires beside rerouted ones: on the first run of this stage,
# u_bank_ctrl_6.write_data_q[13]/SI in the router's third pass, with the cell's clock and scan
# enable nets routed again and its D, SI and QN wires kept. Run alone with ECO_RETRY_FILE, which
# lists the pins that the router named, one a line, this reads eco_route_start.odb again, takes
# the wires off every net of those pins' cells, keeping their guides, and routes once more. The
# stage's rule in level.mk collects the pins from the log and runs it. With ECO_RETRY_ALL=1, its
# last attempt, it takes the wires off every signal and clock net instead, as ECO_FULL_ROUTE does in
# eco.tcl: a route of the whole top along its guides, which no kept wire can block, but which moves
# every net and so its clock wires too.

if {[info exists ::env(ECO_RETRY_FILE)]} {
  proc progress {message} {
    puts "eco: [clock format [clock seconds] -format %T] $message"
  }
  progress "reading $::env(RESULTS_DIR)/eco_route_start.odb"
  read_db $::env(RESULTS_DIR)/eco_route_start.odb
  set block [ord::get_db_block]
  set file [open $::env(ECO_RETRY_FILE)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $pins] == 0} {
    error "eco: $::env(ECO_RETRY_FILE) lists no pin"
  }
  set unrouted {}
  foreach pin $pins {
    # The router names a pin as the database does, with the brackets of a bus bit escaped
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      error "eco: no cell for the pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set unrouted [$net getName] 1
      }
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco: net [$net getName] of $pin has no guide"
      }
    }
  }
  progress "routing again: [dict size $unrouted] nets of the cells of [llength $pins] pins without an access\
    point lost their wires ([join $pins {, }])"
  if {[info exists ::env(ECO_RETRY_ALL)] && $::env(ECO_RETRY_ALL) == 1} {
    set all 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      if {[llength [$net getGuides]] == 0} {
        error "eco: net [$net getName] has wires but no guide"
      }
      odb::dbWire_destroy [$net getWire]
      incr all
    }
    progress "routing again: the wires of all $all other routed nets taken off too, along their guides"
  }
}
file delete -force $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on any violation that the router leaves in its report, which it writes empty when clean
if {![file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
  error "eco: detailed route wrote no violation report"
}
set drc_file [open $::env(REPORTS_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
progress "$violations violations after detailed route"
if {$violations > 0} {
  error "eco: detailed route left $violations violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
}

# List every net that is still without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
progress "[llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 9]"
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires"
}

# Fill the rows again, connect the new cells, and save the database for the final report of this
# variant, which extracts it again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
