# Floorplan and scan target check

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the flow settings, following includes
proc read_settings {path} {
  set settings {}
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# Return the signal net of a pin, or NULL
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# Follow a net back through buffers to the port or cell that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [$master getName]
    }
    set net [signal_net [[$driver getInst] findITerm A]]
  }
  return ""
}

# Tell whether a net drives scan inputs and nothing else
proc only_scan_inputs {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set scan_inputs 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
    incr scan_inputs
  }
  return [expr {$scan_inputs > 0}]
}

puts "check: settings from $::env(CHECK_CONFIG)"
set settings [read_settings $::env(CHECK_CONFIG)]

puts "check: layout from $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Routing layers
puts "check: routing layers"
set top_layer [expr {[llength $macros] ? "M7" : "M6"}]
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "signals end at $top_layer (MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER])"
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      } else {
        dict set signal_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set signal_layers [lsort -dictionary [dict keys $signal_layers]]
check {[lindex $signal_layers end] <= $top_layer} "signal pins on $signal_layers"
if {![llength $macros]} {
  check {[dict keys $supply_layers] eq "M7"} "supply pins on [dict keys $supply_layers]"
}

# Outline and utilization
puts "check: outline"
set aspect [expr {$core_height / $core_width}]
if {![llength $macros]} {
  check {[setting OUTLINE_ASPECT_RATIO] == 1.6} "outline setting asks for an aspect ratio of 1.6 ([setting OUTLINE_ASPECT_RATIO])"
  check {[setting OUTLINE_UTILIZATION] == 58} "outline setting asks for 58% utilization ([setting OUTLINE_UTILIZATION])"
  check {abs($aspect - 1.6) <= 0.02} [format "core %.3f x %.3f um, aspect %.3f (1.6 within 0.02)" $core_width $core_height $aspect]
}

# Count cells without taps and without the ties that hold unstitched scan inputs low
set cell_area 0.0
set macro_area 0.0
set scan_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match TIELO* [$master getName]] && [only_scan_inputs [signal_net [$inst findITerm L]]]} {
    incr scan_ties
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# The core is sized at 58% from the scan netlist. The floorplan's repair removes some synthesis
# buffers and placement adds port and repair buffers, so the placed figure may move by 4 points.
if {[llength $macros]} {
  puts [format "note: utilization %.1f%% with macros" $utilization]
} else {
  check {abs($utilization - 58) <= 4} [format "utilization %.1f%% (58%% within 4 points), %d scan input ties left out" $utilization $scan_ties]
}

# Pins
if {![llength $macros]} {
  puts "check: pins"
  set die_top [expr {[$die yMax] / $dbu}]
  set die_right [expr {[$die xMax] / $dbu}]
  set heights {}
  set wrong_side {}
  set wrong_layer {}
  set south_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[regexp {^digest_(in|out)_(data|valid)(?:\[(\d+)\])?$} $name -> direction field bit]} {
      set edge_x [expr {$direction eq "in" ? 0 : $die_right}]
      if {abs($x - $edge_x) > 0.5} {
        lappend wrong_side $name
      }
      if {$layer ni {M4 M6}} {
        lappend wrong_layer $name
      }
      set index [expr {$field eq "valid" ? 256 : $bit}]
      dict set heights $direction $index $y
    } else {
      if {$y > 0.5} {
        lappend wrong_side $name
      }
      if {$layer ni {M3 M5}} {
        lappend wrong_layer $name
      }
      lappend south_x $x
    }
  }
  check {![llength $wrong_side]} "every pin on its edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
  check {![llength $wrong_layer]} "digest pins on M4 and M6, others on M3 and M5 ([llength $wrong_layer] off: [lrange $wrong_layer 0 4])"

  # Check bit order, matching heights and the band along the north edge
  set out_of_order 0
  set mismatched 0
  set lowest $die_top
  foreach direction {in out} {
    set previous -1
    foreach index [lsort -integer [dict keys [dict get $heights $direction]]] {
      set y [dict get $heights $direction $index]
      if {$y <= $previous} {
        incr out_of_order
      }
      set previous $y
      set lowest [expr {min($lowest, $y)}]
      if {abs($y - [dict get $heights [expr {$direction eq "in" ? "out" : "in"}] $index]) > 0.001} {
        incr mismatched
      }
    }
  }
  check {$out_of_order == 0} "digest pins rise in bit order ($out_of_order out of order)"
  check {$mismatched == 0} "digest_in and digest_out bits at equal heights ($mismatched differ)"
  check {$lowest > 0.6 * $die_top} [format "digest band from %.1f um up, in the north 40%% of the %.1f um die" $lowest $die_top]
  set centre [expr {([tcl::mathfunc::min {*}$south_x] + [tcl::mathfunc::max {*}$south_x]) / 2}]
  check {abs($centre - $die_right / 2) < 0.5} [format "south pins centred at %.2f um on a %.2f um die" $centre $die_right]
}

# Macros
if {[llength $macros]} {
  puts "check: macros"

  # Check that the pin edges of each SRAM pair face each other across the channel between them
  set rams {}
  set tiles {}
  foreach inst $macros {
    switch -glob [[$inst getMaster] getName] {
      fakeram* {lappend rams $inst}
      sumcheck_tile {lappend tiles $inst}
    }
  }
  set wrong_orient {}
  foreach ram $rams {
    set box [$ram getBBox]
    set side [expr {[$ram getOrient] in {MY R180} ? "east" : "west"}]
    set facing ""
    set nearest 0
    foreach other $rams {
      set other_box [$other getBBox]
      if {$other eq $ram || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
        continue
      }
      set gap [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$gap >= 0 && ($facing eq "" || $gap < $nearest)} {
        set facing $other
        set nearest $gap
      }
    }
    set facing_side [expr {$facing ne "" && [$facing getOrient] in {MY R180} ? "east" : "west"}]
    if {$facing eq "" || $facing_side eq $side || $nearest > 60 * $dbu} {
      lappend wrong_orient [$ram getName]
    }
  }
  check {[llength $rams] && ![llength $wrong_orient]} "[llength $rams] SRAMs with their pin edges facing across a channel ([llength $wrong_orient] not: [lrange $wrong_orient 0 3])"
  set tilted [lsearch -all -inline -not -exact [lmap tile $tiles {$tile getOrient}] R0]
  check {[llength $tiles] == 8 && ![llength $tilted]} "[llength $tiles] tiles, all R0"

  # Keep standard cells out of the halos and out of gaps too narrow for tapped rows
  set narrow [expr {14 * $dbu}]
  set halo [expr {1 * $dbu}]
  set keepouts {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach other $macros {
      set other_box [$other getBBox]
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      if {$gap > 0 && $gap < $narrow && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend keepouts [list [$box xMax] [expr {max([$box yMin], [$other_box yMin])}] [$other_box xMin] [expr {min([$box yMax], [$other_box yMax])}]]
      }
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$gap > 0 && $gap < $narrow && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
        lappend keepouts [list [expr {max([$box xMin], [$other_box xMin])}] [$box yMax] [expr {min([$box xMax], [$other_box xMax])}] [$other_box yMin]]
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
  check {$intruders == 0} "no standard cell in a macro halo or a narrow gap ($intruders found)"
}

# Scan
puts "check: scan"
set scan_flops 0
set plain_flops {}
set loose_enable {}
set loose_input {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[source_of [signal_net [$inst findITerm SE]]] ne "scan_en"} {
      lappend loose_enable [$inst getName]
    }
    set driver [source_of [signal_net [$inst findITerm SI]]]
    if {![string match TIELO* $driver] && ![string match SDF* $driver] && $driver ni {scan_in}} {
      lappend loose_input [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check {$scan_flops > 0 && ![llength $plain_flops]} "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
check {![llength $loose_enable]} "every scan enable reaches scan_en ([llength $loose_enable] do not)"
check {![llength $loose_input]} "every scan input is tied low or chained ([llength $loose_input] are not)"

if {$failures} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "check: all passed"
