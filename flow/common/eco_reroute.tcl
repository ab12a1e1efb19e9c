# Reroute after an ECO

# The level's ECO script records the cells' places in ::eco_before before its repair, and sets
# ::eco_neighbours; the flow sources this file inside a procedure, hence the global names.
set block [ord::get_db_block]
set before $::eco_before

# Collect the nets on every new, moved or resized cell
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]
      && (![info exists ::eco_masters] || [dict get $::eco_masters $name] eq [[$inst getMaster] getName])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Add every net whose pins changed, where the level recorded them in ::eco_net_pins, since
# removed buffers and moved clock pins leave nets whose cells all stand where they were
if {[info exists ::eco_net_pins]} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $::eco_net_pins $name] || [dict get $::eco_net_pins $name] ne [lsort $pins]} {
      dict set nets $name $net
    }
  }
}

# Add the nets of the cells beside each of their pins, unless the level turns that off. The router
# finds no access point on a rerouted pin whose neighbours keep their wires (DRT-1231), so those
# are rerouted too; with thousands of new cells that takes in nearly every net.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set bucket_size [expr {4 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
}
set cells {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set neighbours {}
if {!$::eco_neighbours} {
  set cells {}
}
dict for {name inst} $cells {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $halo) / $bucket_size - 1}]
  set x1 [expr {([$box xMax] + $halo) / $bucket_size}]
  set y0 [expr {([$box yMin] - $halo) / $bucket_size - 1}]
  set y1 [expr {([$box yMax] + $halo) / $bucket_size}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      if {[dict exists $buckets "$x,$y"]} {
        foreach other [dict get $buckets "$x,$y"] {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Rip up their wires
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "rerouting [dict size $nets] nets around [dict size $cells] cells"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Save the database for the final report of this variant, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
