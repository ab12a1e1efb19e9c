# Routing of nets that the ECOs left without wires

proc progress {message} {
  puts "eco_route: [clock format [clock seconds] -format %T] $message"
}

# Load the timing ECO's database before its final report
progress "reading $::env(ECO_SOURCE)/6_1_fill.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
remove_fillers

# Give each net without wires a guide over its pins. Incremental global route takes up only
# the nets that change while it runs, so the nets that the timing ECO made before starting
# it got no guide, and detailed route passed them by.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set die [$block getDieArea]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  set top [expr {($x1 - $x0) + ($y1 - $y0) > 5 * $dbu ? "M6" : "M3"}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
    if {$name eq $top} {
      break
    }
  }
  lappend unrouted [$net getName]
}
progress "guides for [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"

# Route them
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# List every net that is still without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
progress "[llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 9]"

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
