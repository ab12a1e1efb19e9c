# Array early grid check

set report_dir $::env(REPORTS_DIR)/grid_check
file mkdir $report_dir
read_db $::env(ARRAY_GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's sheet and cut resistances from its per-micron wire figures
set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $setrc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    set ohms_per_square [expr {$kohm_per_um * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    $layer setResistance $ohms_per_square
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $setrc

# Give M8, M9 and V9, which the kit leaves without figures, those of M7 and V8
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# Estimate the loads
set supply 0.63
set tile_density 2.0
set sram_power 5.0e-3
set taps {}
set logic_area 0.0
set loads [dict create tile 0.0 sram 0.0 logic 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $::env(ARRAY_TILE_MASTER)} {
    set kind($inst) tile
    set power($inst) [expr {$tile_density * $area * 1e-6}]
    dict set loads tile [expr {[dict get $loads tile] + $power($inst)}]
  } elseif {[$master getName] eq $::env(ARRAY_SRAM_MASTER)} {
    set kind($inst) sram
    set power($inst) $sram_power
    dict set loads sram [expr {[dict get $loads sram] + $power($inst)}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Give the top's own cells the tiles' power per cell area, 2 W/mm2 at 58% utilization,
# and spread it evenly over the taps, since the cells are not placed yet
set logic_power [expr {$tile_density / 0.58 * $logic_area * 1e-6}]
foreach inst $taps {
  set kind($inst) logic
  set power($inst) [expr {$logic_power / [llength $taps]}]
}
dict set loads logic $logic_power
puts [format "Top cells: %.0f um2" $logic_area]
dict for {load watts} $loads {
  puts [format "Load %-6s %7.2f mW" $load [expr {$watts * 1e3}]]
}
foreach inst [array names power] {
  psm::set_inst_power $inst [sta::cmd_scene] $power($inst)
}

# Read the bump feed points
set stream [open $::env(ARRAY_BUMP_TOML)]
set net_name ""
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+) = \[} $line -> net_name]} {
    set sources($net_name) {}
  }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line] {
    lappend sources($net_name) [list $layer $x $y]
  }
}
close $stream

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  puts "Analysing $net_name from [llength $sources($net_name)] feed points"

  # Turn the block pins into plain straps, since the solver feeds a net over all its pins
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }

  # Make each feed point a square pin as wide as the strap under it
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach source $sources($net_name) {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set half 0
    foreach other [$net getSWires] {
      foreach wire [$other getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer
            && $x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
          set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
        }
      }
    }
    if {$half == 0} {
      error "the $net_name feed point $source lies on no $layer_name strap of $net_name"
    }
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $report_dir/$net_name.voltage.csv

  # Report the worst drop at each kind of load
  set stream [open $report_dir/$net_name.voltage.csv]
  set header [split [gets $stream] ,]
  set column_instance [lsearch -glob $header *Instance*]
  set column_voltage [lsearch -glob $header *Voltage*]
  set worst [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string trim [lindex $fields $column_instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists kind($inst)]} {
      continue
    }
    set drop [expr {abs([lindex $fields $column_voltage] - ($net_name eq "VDD" ? $supply : 0.0))}]
    if {![dict exists $worst $kind($inst)] || $drop > [lindex [dict get $worst $kind($inst)] 0]} {
      dict set worst $kind($inst) [list $drop $name]
    }
  }
  close $stream
  dict for {load entry} $worst {
    lassign $entry drop name
    puts [format "Worst %s drop at %-5s %5.2f mV, %4.2f%% of %.2f V (%s)" \
      $net_name $load [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply $name]
  }
}
