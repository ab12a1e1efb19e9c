# Static drop of the array with every tile cell in place

# The driver writes the settings: databases, power files, scale, sources and mode
source $::env(IR_SETTINGS)

proc note {text} {
  puts "ir_instances: $text"
  flush stdout
}

proc read_power {path} {
  set watts [dict create]
  set stream [open $path]
  set header [split [gets $stream] \t]
  if {[lindex $header 0] ne "instance" || [lindex $header 5] ne "total_w"} {
    error "$path has the columns $header, not instance ... total_w"
  }
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$path line $line_number cannot be read: $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  return $watts
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set_thread_count $threads

# Read both levels
note "reading the top $top_odb"
read_db $top_odb
set top_db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
note "reading the tile $tile_odb"
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_odb
set tile_block [[$tile_db getChip] getBlock]
set tile_name [$tile_block getName]

# Give M8 and M9 a sheet resistance, which the platform leaves at zero
foreach {layer_name ohms} $sheet_ohms {
  [$tech findLayer $layer_name] setResistance $ohms
}

# Read the virus power of both levels
note "reading the power of the top $top_power"
set top_watts [read_power $top_power]
note "reading the power of the tile $tile_power"
set tile_watts [read_power $tile_power]
set tile_total 0.0
dict for {name watts} $tile_watts {
  set tile_total [expr {$tile_total + $watts}]
}
note [format "tile power %.3f mW at 1.0x" [expr {1e3 * $tile_total}]]

# Find the tile instances
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_name} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != $tile_count} {
  error "the top holds [llength $tiles] instances of $tile_name, not $tile_count"
}

# Write the tile outlines for the maps
set stream [open $out_dir/tiles.tsv w]
foreach tile $tiles {
  set box [$tile getBBox]
  puts $stream [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [plain_name $tile] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set die [$block getDieArea]
puts $stream [format "die\t%.3f\t%.3f\t%.3f\t%.3f" \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
close $stream

# Apply the top's own power, with each SRAM at its budget
set applied 0.0
set found 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {![dict exists $top_watts $name]} {
    continue
  }
  incr found
  if {$master eq $tile_name} {
    continue
  }
  set watts [dict get $top_watts $name]
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $watts}]
    set applied [expr {$applied + $scale * $watts}]
  }
}
if {$found != [dict size $top_watts]} {
  error "[expr {[dict size $top_watts] - $found}] instances of $top_power are not in the top"
}
note [format "top power %.3f mW at %.2fx" [expr {1e3 * $applied}] $scale]

proc copy_via {block tech source_via} {
  set name [$source_via getName]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  if {![$source_via hasParams]} {
    error "the tile's via $name has no parameters and is missing from the top"
  }
  set via [odb::dbVia_create $block $name]
  set rule [$source_via getViaGenerateRule]
  if {$rule ne "NULL"} {
    $via setViaGenerateRule [$tech findViaGenerateRule [$rule getName]]
  }
  set from [$source_via getViaParams]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer [[$from getBottomLayer] getName]]
  $params setCutLayer [$tech findLayer [[$from getCutLayer] getName]]
  $params setTopLayer [$tech findLayer [[$from getTopLayer] getName]]
  foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XBottomEnclosure YBottomEnclosure
                 XTopEnclosure YTopEnclosure NumCutRows NumCutCols XOrigin YOrigin
                 XTopOffset YTopOffset XBottomOffset YBottomOffset} {
    $params set$field [$from get$field]
  }
  $via setViaParams $params
  return $via
}

if {$mode eq "flat"} {
  # Put each tile's grid and cells in place of its macro
  foreach tile $tiles {
    set prefix "[plain_name $tile]."
    if {[$tile getOrient] ne "R0"} {
      error "[$tile getName] is placed [$tile getOrient]; only R0 is handled"
    }
    lassign [$tile getLocation] offset_x offset_y

    # Copy the grid
    set shapes 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set wire [odb::dbSWire_create $net ROUTED]
      foreach source_wire [[$tile_block findNet $net_name] getSWires] {
        foreach box [$source_wire getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set tech_via [$box getTechVia]
            if {$tech_via ne "NULL"} {
              set via [$tech findVia [$tech_via getName]]
            } else {
              set via [copy_via $block $tech [$box getBlockVia]]
            }
            odb::dbSBox_create $wire $via [expr {$x + $offset_x}] [expr {$y + $offset_y}] [$box getWireShapeType]
          } else {
            odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
              [expr {[$box xMin] + $offset_x}] [expr {[$box yMin] + $offset_y}] \
              [expr {[$box xMax] + $offset_x}] [expr {[$box yMax] + $offset_y}] [$box getWireShapeType]
          }
          incr shapes
        }
      }
    }

    # Place the cells that draw current
    set cells 0
    set drawn 0.0
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    foreach source_inst [$tile_block getInsts] {
      set name [plain_name $source_inst]
      if {![dict exists $tile_watts $name]} {
        error "the tile's power has no entry for $name"
      }
      set watts [dict get $tile_watts $name]
      if {$watts <= 0} {
        continue
      }
      set master [$top_db findMaster [[$source_inst getMaster] getName]]
      if {$master eq "NULL"} {
        error "the top's database has no master [[$source_inst getMaster] getName] for $name"
      }
      set inst [odb::dbInst_create $block $master "$prefix[$source_inst getName]"]
      lassign [$source_inst getLocation] x y
      $inst setOrient [$source_inst getOrient]
      $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER { $iterm connect $vdd }
          GROUND { $iterm connect $vss }
        }
      }
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $watts}]
      set drawn [expr {$drawn + $scale * $watts}]
      incr cells
    }
    if {abs($drawn - $scale * $tile_total) > 1e-6 * $tile_total} {
      error "[plain_name $tile] draws [expr {1e3 * $drawn}] mW, not the tile's [expr {1e3 * $scale * $tile_total}] mW"
    }
    note [format "%s: %d grid shapes and %d cells, %.3f mW" [plain_name $tile] $shapes $cells [expr {1e3 * $drawn}]]
    odb::dbInst_destroy $tile
  }
} else {
  # Draw each tile's whole power at its macro, as a single load
  foreach tile $tiles {
    psm::set_inst_power $tile [sta::cmd_scene] [expr {$scale * $tile_total}]
  }
  note [format "each tile drawn as one load of %.3f mW" [expr {1e3 * $scale * $tile_total}]]
}

# Solve each rail from its bumps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach other {VDD VSS} {
    set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $supply : 0.0}]
  }

  # Turn the rail's pins into wires, and feed it only at the bump points
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set half [expr {$feed_size / 2.0}]
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
      [ord::microns_to_dbu [expr {$x - $half}]] [ord::microns_to_dbu [expr {$y - $half}]] \
      [ord::microns_to_dbu [expr {$x + $half}]] [ord::microns_to_dbu [expr {$y + $half}]]
  }
  $pin setPlacementStatus FIRM
  note "$net_name: [llength [dict get $sources $net_name]] feed points"

  note "$net_name: solving"
  set started [clock seconds]
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
  note "$net_name: solved in [expr {[clock seconds] - $started}] s"
  psm::clear_solvers
}

note "done"
