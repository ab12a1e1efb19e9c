# Array clock spines

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc macro_clock_pins {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst findITerm clk]
    }
  }
  return $found
}

# Read the tile's insertion delay from its Liberty clock pin
proc clock_tree_path {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> delay]} {
    utl::error FLW 942 "$liberty gives no clock tree path."
  }
  return $delay
}

# Place a clock buffer centred on a point, driving a new clock net
proc add_clock_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ARRAY_SPINE_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Pair neighbouring sinks level by level under new buffers, so that every branch is a mirror
# image of its twin. Each sink is a list of x, y and pin, and the root buffer is returned.
proc build_spine {prefix sinks leaf_y trunk_y} {
  set level 0
  set nodes [lsort -integer -index 0 $sinks]
  while {[llength $nodes] > 1} {
    set parents {}
    set y [expr {$level ? $trunk_y : $leaf_y}]
    set index 0
    foreach {first second} $nodes {
      set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
      set buffer [add_clock_buffer ${prefix}_${level}_$index $x $y]
      foreach child [list $first $second] {
        [lindex $child 2] connect [[$buffer findITerm Y] getNet]
      }
      lappend parents [list $x $y [$buffer findITerm A]]
      incr index
    }
    set nodes $parents
    incr level
  }
  return [[lindex [lindex $nodes 0] 2] getInst]
}

# Put buffers ahead of a spine root, fed from the clock port, until the mean arrival at its
# sinks reaches the target
proc delay_spine {prefix root sinks property target x y} {
  set head [$root findITerm A]
  set count 0
  while {1} {
    $head connect $::clock_net
    estimate_parasitics -placement
    set arrival [mean_arrival [lmap iterm $sinks {sta_pin $iterm}] $property]
    if {$count} {
      set step [expr {($arrival - $previous)}]
    } else {
      set step 20.0
    }
    if {$arrival >= $target - $step / 2} {
      break
    }
    $head disconnect
    set buffer [add_clock_buffer ${prefix}_delay_$count $x [expr {$y + $count * [ord::microns_to_dbu 0.27]}]]
    $head connect [[$buffer findITerm Y] getNet]
    set head [$buffer findITerm A]
    set previous $arrival
    incr count
  }
  return [list $count $arrival]
}

# Share the clock net with delay_spine, because the flow sources this file inside a procedure
set ::clock_net $clock_net
set clock_pin [[$block findBTerm clk] getBBox]
set clock_x [$clock_pin xCenter]
set clock_y [expr {[$clock_pin yMax] + [ord::microns_to_dbu 2.0]}]

set registers [all_registers -clock clk -clock_pins]

# Build the tile spine 4 um under the tiles, timed late at the slow corner
set tile_pins [macro_clock_pins $::env(ARRAY_TILE_MASTER)]
set tile_sinks {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend tile_sinks [list [$box xCenter] [$box yMin] $iterm]
}
set tile_y [expr {[lindex [lindex $tile_sinks 0] 1] - [ord::microns_to_dbu 4.0]}]
set tile_root [build_spine tile_spine $tile_sinks $tile_y $tile_y]
set insertion [clock_tree_path $::env(ARRAY_TILE_SLOW_LIB)]
set register_late [mean_arrival $registers arrival_max_rise]
set tile_target [expr {$register_late - $insertion}]
lassign [delay_spine tile_spine $tile_root $tile_pins arrival_max_rise $tile_target $clock_x $clock_y] \
  tile_delays tile_arrival
puts [format "Clock tree: registers at %.1f ps, tile insertion %.1f ps, tile pins aimed at %.1f ps" \
  $register_late $insertion $tile_target]
puts [format "Clock tree: tile spine with %d delay buffers reaches the tile pins at %.1f ps" \
  $tile_delays $tile_arrival]

# Build the SRAM spine with its trunk 3 um below the tile spine, timed early at the fast corner
set sram_pins [macro_clock_pins $::env(ARRAY_SRAM_MASTER)]
set sram_sinks {}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  lappend sram_sinks [list [$box xCenter] [$box yCenter] $iterm]
}
set sram_y [lindex [lindex $sram_sinks 0] 1]
set sram_root [build_spine sram_spine $sram_sinks $sram_y [expr {$tile_y - [ord::microns_to_dbu 3.0]}]]
set register_early [mean_arrival $registers arrival_min_rise]
set sram_target [expr {$register_early - $::env(ARRAY_SRAM_CLOCK_EARLY)}]
lassign [delay_spine sram_spine $sram_root $sram_pins arrival_min_rise $sram_target \
  [expr {$clock_x + [ord::microns_to_dbu 3.0]}] $clock_y] sram_delays sram_arrival
puts [format "Clock tree: SRAM spine with %d delay buffers reaches the SRAM pins at %.1f ps, %.1f ps before the registers at the fast corner" \
  $sram_delays $sram_arrival [expr {$register_early - $sram_arrival}]]

# Report the macro clock pins
foreach iterm [concat $tile_pins $sram_pins] {
  set pin [sta_pin $iterm]
  puts [format "Clock tree: %-36s late %6.1f ps, early %6.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set arrivals [lsort -real [lmap iterm $tile_pins {get_property [sta_pin $iterm] arrival_max_rise}]]
puts [format "Clock tree: tile clock pins %.1f ps apart" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Repair against the budgets of the built tree
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
