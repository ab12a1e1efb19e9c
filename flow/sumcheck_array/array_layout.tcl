# Array layout queries

# Order instances by the numbers in their names (tile, then bank)
proc instances_of_master {master_name} {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set numbers [concat 0 [regexp -all -inline {\d+} [$inst getName]]]
    scan [lindex $numbers 1] %d first
    scan [lindex $numbers end] %d last
    lappend keyed [list [expr {[llength $numbers] > 1 ? $first : 0}] $last $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Collect the array's sizes and margins in um
proc array_settings {} {
  lassign [master_size $::env(ARRAY_TILE_MASTER)] tile_width tile_height
  lassign [master_size $::env(ARRAY_SRAM_MASTER)] sram_width sram_height
  set tiles [llength [instances_of_master $::env(ARRAY_TILE_MASTER)]]

  # Keep macros on 0.192 um, a multiple of the M4, M5 and M6 track pitches, so that
  # place_macro leaves them where they are computed and every tile pin sits on a track
  set grid 0.192
  set tile_pitch [expr {round(($tile_width + $::env(ARRAY_TILE_CHANNEL)) / $grid) * $grid}]
  return [dict create \
    grid $grid \
    tiles $tiles \
    tile_width $tile_width tile_height $tile_height tile_pitch $tile_pitch \
    tile_channel [expr {$tile_pitch - $tile_width}] \
    sram_width $sram_width sram_height $sram_height \
    bank_channel $::env(ARRAY_BANK_CHANNEL) \
    flank $::env(ARRAY_FLANK) \
    strip $::env(ARRAY_STRIP) \
    tile_gap $::env(ARRAY_TILE_GAP) \
    core_margin $::env(ARRAY_CORE_MARGIN)]
}

# Find the lower-left corners of the tile and SRAM rows in the core
proc array_origins {} {
  set settings [array_settings]
  set grid [dict get $settings grid]
  set core [[ord::get_db_block] getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top [ord::dbu_to_microns [$core yMax]]

  # Keep the tiles flush with the core's top edge, so that no short rows are left above them
  set tile_y [snap_down [expr {$core_top - [dict get $settings tile_height]}] $grid]
  set tile_x [snap_up [expr {$core_left + [dict get $settings flank]}] $grid]
  set sram_y [snap_up [expr {$core_bottom + [dict get $settings strip]}] $grid]
  return [dict merge $settings [dict create tile_x $tile_x tile_y $tile_y sram_y $sram_y]]
}
