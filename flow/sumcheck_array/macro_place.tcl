# Array macro placement

source [file join [file dirname [info script]] array_layout.tcl]

set layout [array_origins]
dict with layout {}

# Place the tiles in one row along the north edge
set tile_insts [instances_of_master $::env(ARRAY_TILE_MASTER)]
set index 0
foreach inst $tile_insts {
  set x [expr {$tile_x + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0
  incr index
}

# Stand each tile's SRAM pair under it, pin edges facing the bank channel
set sram_insts [instances_of_master $::env(ARRAY_SRAM_MASTER)]
if {[llength $sram_insts] != 2 * [llength $tile_insts]} {
  error "found [llength $sram_insts] SRAMs for [llength $tile_insts] tiles"
}
set index 0
foreach {west east} $sram_insts {
  set center [expr {$tile_x + $index * $tile_pitch + $tile_width / 2.0}]
  set west_x [expr {$center - $bank_channel / 2.0 - $sram_width}]
  set east_x [expr {$center + $bank_channel / 2.0}]

  # Mirror the west SRAM so that its pins, on the master's left edge, face east
  place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0
  incr index
}

# Fix the macros and give them halos
set row_halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set row_halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set macros [concat $tile_insts $sram_insts]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $row_halo_x $row_halo_y $row_halo_x $row_halo_y
  set box [$inst getBBox]
  puts [format "Placed %-40s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Block placement in gaps whose rows would be too short for taps
proc block_short_gap {left right low high halos} {
  set free [expr {$right - $left - $halos * [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]
  if {$right > $left && $free < [ord::microns_to_dbu $::env(ARRAY_MIN_ROW)]} {
    set region [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $low] \
      [ord::dbu_to_microns $right] [ord::dbu_to_microns $high]]
    create_blockage -region $region
    puts "Blocked placement in the gap $region"
  }
}

set core [[ord::get_db_block] getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set east [$core xMax]
  set east_low [$box yMin]
  set east_high [$box yMax]
  set halos 1
  set west_open 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set west_open 0
    }
    if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $east} {
      set east [$other_box xMin]
      set east_low [expr {max([$box yMin], [$other_box yMin])}]
      set east_high [expr {min([$box yMax], [$other_box yMax])}]
      set halos 2
    }
  }
  block_short_gap [$box xMax] $east $east_low $east_high $halos
  if {$west_open} {
    block_short_gap [$core xMin] [$box xMin] [$box yMin] [$box yMax] 1
  }
}
