# Wire parasitics, estimate against extraction

proc fail {message} {
  puts "WIRE RC FAIL: $message"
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

set stage [setting WIRE_RC_STAGE]
if {$stage ni {estimate extraction}} {
  fail "WIRE_RC_STAGE is $stage, not estimate or extraction"
}
set odb [setting WIRE_RC_ODB]
set sdc [setting WIRE_RC_SDC]
set work [setting WIRE_RC_WORK]
need_file $odb database
foreach file $sdc {
  need_file $file constraints
}
file mkdir $work

# Read the design as the flow does, with both corners
puts "wire_rc: $stage on $odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set corner [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : "default"}]
set tech [ord::get_db_tech]

# Latest arrival at a pin for one edge, or the empty string
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Driver to worst sink: the worst sink's arrival less the arrival at the driver's input on that
# path, for the input edges whose arcs give the sink's edge. A port has no cell, so only its wire.
proc stage_delay {net} {
  set worst ""
  set worst_sink ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} {
      set time [arrival $pin $edge]
      if {$time ne "" && ($worst eq "" || $time > $worst)} {
        set worst $time
        set worst_sink $pin
      }
    }
  }
  if {$worst_sink eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path [lindex [$worst_sink vertices] 0] max]
  if {$path eq "NULL"} {
    return ""
  }
  set edge [expr {[$path edge] eq "^" ? "rise" : "fall"}]
  set sink_time [sta::time_sta_ui [$path arrival]]
  lassign [$path pins] sink driver input
  if {$input eq "" || [$input instance] ne [$driver instance]} {
    set start [arrival $driver $edge]
    return [expr {$start eq "" ? "" : $sink_time - $start}]
  }
  set from {}
  set edges [[lindex [$input vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set graph_edge [$edges next]
    if {[[$graph_edge to] pin] ne $driver} continue
    foreach arc [$graph_edge timing_arcs] {
      if {[$arc to_edge_name] eq $edge} {
        lappend from [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set start ""
  foreach input_edge [lsort -unique $from] {
    set time [arrival $input $input_edge]
    if {$time ne "" && ($start eq "" || $time > $start)} {
      set start $time
    }
  }
  return [expr {$start eq "" ? "" : $sink_time - $start}]
}

# Signal and clock nets with a driver and a load
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  if {[$db_net getITermCount] + [$db_net getBTermCount] < 2} continue
  lappend nets $net
}
if {![llength $nets]} {
  fail "no signal or clock nets in $odb"
}
puts "wire_rc: [llength $nets] signal and clock nets"

# Pins of each net, to find nets that changed between the databases
proc pin_signature {db_net} {
  set pins {}
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@$x,$y"
  }
  foreach bterm [$db_net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}

# Layer lengths in um and via counts, from the global route or the detailed route
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" || ([$layer getType] eq "CUT" && [$layer getName] ne "V0")} {
    lappend layers [$layer getNumber] [$layer getName] [$layer getType]
  }
}
proc layer_columns {lengths} {
  set row {}
  foreach {number name type} $::layers {
    set value [lindex $lengths $number]
    if {$value eq ""} {
      set value 0
    }
    lappend row [expr {$type eq "ROUTING" ? [ord::dbu_to_microns $value] : $value}]
  }
  return $row
}

# Write one row a net: name, type, signature, delays in ps, layers, tab separated
proc write_nets {file columns rows} {
  set out [open $file w]
  puts $out [join [concat net type signature $columns] \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  puts "wire_rc: wrote [llength $rows] nets to $file"
}

set layer_names {}
foreach {number name type} $layers {
  lappend layer_names $name
}
sta::worst_slack_cmd max

if {$stage eq "estimate"} {
  # Estimates with the settings under test
  set settings [setting WIRE_RC_SETTINGS $::env(PLATFORM_DIR)/setRC.tcl]
  need_file $settings "wire RC settings"
  puts "wire_rc: settings $settings"
  source $settings
  if {![grt::have_routes]} {
    fail "$odb holds no global route"
  }

  # Estimate as placement and as global route
  set delays {}
  foreach mode {placement global_routing} {
    puts "wire_rc: estimate_parasitics -$mode"
    estimate_parasitics -$mode -spef_file $work/$mode.spef
    # Name the file by its corner also when the session defines none
    if {[file exists $work/$mode.spef]} {
      file rename -force $work/$mode.spef $work/${mode}_$corner.spef
    }
    need_file $work/${mode}_$corner.spef "SPEF of the $mode estimate"
    sta::worst_slack_cmd max
    foreach net $nets {
      dict lappend delays [get_full_name $net] [stage_delay $net]
    }
    puts [format "wire_rc: %s worst setup slack %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }

  # Net rows with the global route's layers
  set rows {}
  foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    set type [string tolower [$db_net getSigType]]
    lassign [dict get $delays $name] placement global_routing
    set lengths [layer_columns [grt::route_layer_lengths $db_net]]
    lappend rows [concat [list $name $type [pin_signature $db_net] $placement $global_routing] $lengths]
  }
  write_nets $work/estimate.tsv [concat placement_delay global_route_delay $layer_names] $rows
} else {
  # Extraction, read from the flow's SPEF or made here with the platform's rules
  set spef [setting WIRE_RC_SPEF]
  if {$spef eq "extract"} {
    set spef $work/extraction.spef
    puts "wire_rc: extract_parasitics with $::env(RCX_RULES)"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  need_file $spef SPEF
  puts "wire_rc: reading $spef"
  read_spef $spef
  sta::worst_slack_cmd max
  puts [format "wire_rc: extraction worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # Via resistance that the extraction took from the database
  set out [open $work/cut_resistance.tsv w]
  puts $out "layer\tohm"
  foreach {number name type} $layers {
    if {$type eq "CUT"} {
      puts $out "$name\t[[$tech findLayer $name] getResistance]"
    }
  }
  close $out

  # Net rows with the detailed route's layers
  set rows {}
  set unrouted 0
  foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set type [string tolower [$db_net getSigType]]
    set lengths [layer_columns [drt::route_layer_lengths $wire]]
    lappend rows [concat [list $name $type [pin_signature $db_net] [stage_delay $net]] $lengths]
  }
  puts "wire_rc: $unrouted nets without a routed wire left out"
  write_nets $work/extraction.tsv [concat extraction_delay $layer_names] $rows
  set out [open $work/extraction_source.txt w]
  puts $out $spef
  close $out
}
puts "wire_rc: $stage done"
