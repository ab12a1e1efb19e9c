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
  set master [[ord::get_db] findMaster $::spine_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  # The net takes its own name: a netlist may not give a wire and a cell one name
  set net [odb::dbNet_create $block ${name}_out]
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

# Build a mirrored tree over sinks that lie along one line: pair neighbours along the coordinate
# at list index $axis, level by level, with each new buffer midway between its two children.
# A child farther than $spacing from its parent is reached through repeaters at that spacing,
# first along x and then along y. The number of sinks must be a power of two. Returns the root
# buffer.
proc build_tree {prefix sinks axis {spacing 0}} {
  set level 0
  set nodes [lsort -integer -index $axis $sinks]
  while {[llength $nodes] > 1} {
    set parents {}
    set index 0
    foreach {first second} $nodes {
      set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
      set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
      set buffer [add_clock_buffer ${prefix}_${level}_$index $x $y]
      set side 0
      foreach child [list $first $second] {
        set net [[$buffer findITerm Y] getNet]
        if {$spacing > 0} {
          lassign $child child_x child_y
          set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
          set repeaters [expr {int(($length - 1) / $spacing)}]
          for {set step 1} {$step <= $repeaters} {incr step} {
            set along [expr {$step * $spacing}]
            set run_x [expr {min($along, abs($child_x - $x))}]
            set point_x [expr {$x + ($child_x > $x ? $run_x : -$run_x)}]
            set run_y [expr {$along - $run_x}]
            set point_y [expr {$y + ($child_y > $y ? $run_y : -$run_y)}]
            set repeater [add_clock_buffer ${prefix}_${level}_${index}_${side}_$step $point_x $point_y]
            [$repeater findITerm A] connect $net
            set net [[$repeater findITerm Y] getNet]
          }
        }
        [lindex $child 2] connect $net
        incr side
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

# The register tree that the tree builder made hangs from these pins on the clock port's net
set register_roots [$clock_net getITerms]
set registers [all_registers -clock clk -clock_pins]

# Put buffers between the clock port and the register tree until the registers' mean arrival
# reaches both targets, late at the slow corner and early at the fast corner
proc delay_registers {registers late_target early_target x y} {
  set roots [$::clock_net getITerms]
  set count 0
  set head $::clock_net
  while {1} {
    estimate_parasitics -placement
    set late [mean_arrival $registers arrival_max_rise]
    set early [mean_arrival $registers arrival_min_rise]
    if {$count} {
      set step [expr {$late - $previous}]
    } else {
      set step 20.0
    }
    if {$late >= $late_target - $step / 2 && $early >= $early_target - $step / 2} {
      break
    }
    set buffer [add_clock_buffer register_delay_$count $x [expr {$y + $count * [ord::microns_to_dbu 0.27]}]]
    [$buffer findITerm A] connect $head
    foreach iterm $roots {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    set head [[$buffer findITerm Y] getNet]
    set previous $late
    incr count
  }
  return [list $count $late $early]
}

# Hang each register that lies over 30 um from its leaf buffer on the nearest leaf. One command
# register sat 55 um from its leaf and saw a 135 ps clock edge.
proc micron_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> clock]} {
    dict lappend leaves $clock $inst
  }
}
set moved 0
dict for {clock group} $leaves {
  foreach leaf $group {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set best [micron_distance [$inst getLocation] [$leaf getLocation]]
      if {$best <= 30} {
        continue
      }
      set nearest $leaf
      foreach other $group {
        set distance [micron_distance [$inst getLocation] [$other getLocation]]
        if {$distance < $best} {
          set nearest $other
          set best $distance
        }
      }
      if {$nearest ne $leaf} {
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
      }
    }
  }
}
puts "Clock tree: $moved registers moved to a nearer leaf"

# Put each branch buffer whose loads see a slow edge at the middle of its loads. A branch left
# where the tree builder put it drove its leaves with a 295 ps edge once routed.
estimate_parasitics -placement
set centred 0
foreach inst [get_cells clkbuf_*] {
  set name [get_full_name $inst]
  if {[string match clkbuf_leaf_* $name]} {
    continue
  }
  set worst 0
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$worst > 100 && [llength $xs] > 0} {
    [$block findInst $name] setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr centred
  }
}
puts "Clock tree: $centred branch buffers put at the middle of their loads"

# Build the tile spine 4 um under the tiles, and the SRAM spine with its trunk 3 um below that
set tile_pins [macro_clock_pins $::env(ARRAY_TILE_MASTER)]
set tile_sinks {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend tile_sinks [list [$box xCenter] [$box yMin] $iterm]
}
set tile_y [expr {[lindex [lindex $tile_sinks 0] 1] - [ord::microns_to_dbu 4.0]}]
set tile_root [build_spine tile_spine $tile_sinks $tile_y $tile_y]

set sram_pins [macro_clock_pins $::env(ARRAY_SRAM_MASTER)]
set sram_sinks {}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  lappend sram_sinks [list [$box xCenter] [$box yCenter] $iterm]
}
set sram_y [lindex [lindex $sram_sinks 0] 1]
set sram_root [build_spine sram_spine $sram_sinks $sram_y [expr {$tile_y - [ord::microns_to_dbu 3.0]}]]

# Give the digest port registers in the flanks a branch of their own. In each flank the
# registers are cut by height into as many groups as there are flank leaves, each under a leaf buffer at its
# centre, and the leaves are paired up the flank. The two flank roots meet under one buffer on
# the tile spine's line at the middle of the die, which is fed from the clock port through
# delay buffers until the registers' mean arrival at the slow corner is reached.
set leaves $::flank_leaves
set flank_registers {}
foreach inst [$block getInsts] {
  set side [flank_side $inst]
  if {$side >= 0 && [[$inst findITerm CLK] getNet] eq "NULL"} {
    dict lappend flank_registers $side $inst
  }
}
if {[dict size $flank_registers] != 2} {
  utl::error FLW 944 "Digest port registers off the tree in [dict size $flank_registers] flanks, not 2."
}
set flank_roots {}
set flank_pins {}
foreach side [lsort -integer [dict keys $flank_registers]] {
  set members {}
  foreach inst [dict get $flank_registers $side] {
    set box [$inst getBBox]
    lappend members [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  if {$count < $leaves} {
    utl::error FLW 945 "Flank $side holds $count registers, fewer than $leaves leaves."
  }
  set leaf_sinks {}
  set start 0
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set size [expr {$count / $leaves + ($leaf < $count % $leaves)}]
    set group [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set x 0
    set y 0
    foreach member $group {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set x [expr {$x / $size}]
    set y [expr {$y / $size}]
    set buffer [add_clock_buffer flank_leaf_${side}_$leaf $x $y]
    $buffer swapMaster [[ord::get_db] findMaster $::flank_leaf_buffer]
    foreach member $group {
      set pin [[lindex $member 2] findITerm CLK]
      $pin connect [[$buffer findITerm Y] getNet]
      lappend flank_pins $pin
    }
    lappend leaf_sinks [list $x $y [$buffer findITerm A]]
  }
  set root [build_tree flank_spine_$side $leaf_sinks 1]
  set box [$root getBBox]
  lappend flank_roots [list [expr {([$box xMin] + [$box xMax]) / 2}] $tile_y [$root findITerm A]]
}
# The two flanks lie about 300 um either side of the middle: repeat the trunk every 75 um
set flank_root [build_tree flank_spine_top $flank_roots 0 [ord::microns_to_dbu 75.0]]

# Read the spines' own delay with their roots on the clock port. Where a spine cannot reach its
# sinks as early as the registers need, the register tree is delayed to suit it.
[$tile_root findITerm A] connect $clock_net
[$sram_root findITerm A] connect $clock_net
[$flank_root findITerm A] connect $clock_net
estimate_parasitics -placement
set insertion [clock_tree_path $::env(ARRAY_TILE_SLOW_LIB)]
set tile_fastest [mean_arrival [lmap iterm $tile_pins {sta_pin $iterm}] arrival_max_rise]
set sram_fastest [mean_arrival [lmap iterm $sram_pins {sta_pin $iterm}] arrival_min_rise]
set flank_fastest [mean_arrival [lmap iterm $flank_pins {sta_pin $iterm}] arrival_max_rise]
puts [format "Clock tree: registers at %.1f ps (slow) and %.1f ps (fast); spines alone reach the tiles at %.1f ps (slow), the SRAMs at %.1f ps (fast) and the flanks at %.1f ps (slow)" \
  [mean_arrival $registers arrival_max_rise] [mean_arrival $registers arrival_min_rise] $tile_fastest $sram_fastest $flank_fastest]
[$tile_root findITerm A] disconnect
[$sram_root findITerm A] disconnect
[$flank_root findITerm A] disconnect
lassign [delay_registers $registers [expr {max($tile_fastest + $insertion, $flank_fastest)}] [expr {$sram_fastest + $::sram_clock_early}] \
  [expr {$clock_x + [ord::microns_to_dbu 6.0]}] $clock_y] register_delays register_late register_early
puts [format "Clock tree: register tree behind %d delay buffers, registers at %.1f ps (slow) and %.1f ps (fast)" \
  $register_delays $register_late $register_early]

# Time the tile spine late at the slow corner
set tile_target [expr {$register_late - $insertion}]
lassign [delay_spine tile_spine $tile_root $tile_pins arrival_max_rise $tile_target $clock_x $clock_y] \
  tile_delays tile_arrival
puts [format "Clock tree: tile insertion %.1f ps, tile pins aimed at %.1f ps" $insertion $tile_target]
puts [format "Clock tree: tile spine with %d delay buffers reaches the tile pins at %.1f ps" \
  $tile_delays $tile_arrival]

# Time the SRAM spine early at the fast corner
set register_early [mean_arrival $registers arrival_min_rise]
set sram_target [expr {$register_early - $::sram_clock_early}]
lassign [delay_spine sram_spine $sram_root $sram_pins arrival_min_rise $sram_target \
  [expr {$clock_x + [ord::microns_to_dbu 3.0]}] $clock_y] sram_delays sram_arrival
puts [format "Clock tree: SRAM spine with %d delay buffers reaches the SRAM pins at %.1f ps, %.1f ps before the registers at the fast corner" \
  $sram_delays $sram_arrival [expr {$register_early - $sram_arrival}]]

set flank_target [mean_arrival $registers arrival_max_rise]
lassign [delay_spine flank_spine $flank_root $flank_pins arrival_max_rise $flank_target \
  [expr {$clock_x - [ord::microns_to_dbu 3.0]}] $clock_y] flank_delays flank_arrival
puts [format "Clock tree: flank branch with %d delay buffers reaches %d digest port registers at %.1f ps, registers at %.1f ps" \
  $flank_delays [llength $flank_pins] $flank_arrival $flank_target]
set arrivals [lsort -real [lmap pin $flank_pins {get_property [sta_pin $pin] arrival_max_rise}]]
puts [format "Clock tree: digest port registers from %.1f to %.1f ps at the slow corner" [lindex $arrivals 0] [lindex $arrivals end]]

# Report the macro clock pins
foreach iterm [concat $tile_pins $sram_pins] {
  set pin [sta_pin $iterm]
  puts [format "Clock tree: %-36s late %6.1f ps, early %6.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set arrivals [lsort -real [lmap iterm $tile_pins {get_property [sta_pin $iterm] arrival_max_rise}]]
puts [format "Clock tree: tile clock pins %.1f ps apart" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Read the worst paths on the built tree before repair, for the log
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
puts "Clock tree: worst endpoints before repair"
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1

# Time scan_en for hold from 200 ps after the clock, its shift-mode budget. The flow leaves
# scan_en free only so that the shift paths get hold repair. At 0 ps, hold repair stalled on the
# scan enable tree and left the stream and digest inputs unrepaired.
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]

# Time rst_n for hold as the shift mode does. The tester drives it there as data into the core
# reset synchronizer, which missed hold by 70 ps at SS when only sign-off timed it.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# Let hold repair use the delay cells, which the platform bars with every *xp* cell. Chains of
# BUFx2 on the digest input's 257 bits drew 1.6 mW in the die corner farthest from a bump.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Repair against the budgets of the built tree
repair_timing_helper

# Legalize the repair and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
