# Array pin placement

source [file join [file dirname [info script]] array_layout.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Return a bus's port names in bit order
proc bus_ports {base} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend keyed [list 0 $name]
    } elseif {[regexp [format {^%s\[(\d+)\]$} $base] $name -> bit]} {
      lappend keyed [list $bit $name]
    }
  }
  if {$keyed eq ""} {
    error "no port named $base"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Collect the south edge from west to east
set south {}
foreach base {
  scan_in
  s_axis_tdata s_axis_tvalid s_axis_tready s_axis_tlast
  clk rst_n scan_en scan_mode hclk hresetn
  hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast
  scan_out
} {
  lappend south {*}[bus_ports $base]
}

# Centre the south pins on the die, starting on a track of the pin layer
set pin_layer [[ord::get_db_tech] findLayer $::env(ARRAY_PIN_LAYER)]
set pin_width [ord::dbu_to_microns [$pin_layer getWidth]]
set pin_length 0.48
set pitch $::env(ARRAY_PIN_PITCH)
lassign [[$block findTrackGrid $pin_layer] getGridX] first_track second_track
set track [ord::dbu_to_microns $first_track]
set track_pitch [ord::dbu_to_microns [expr {$second_track - $first_track}]]
set x [expr {($die_left + $die_right - ([llength $south] - 1) * $pitch) / 2.0}]
set x [expr {$track + round(($x - $track) / $track_pitch) * $track_pitch}]
set y [expr {$die_bottom + $pin_length / 2}]
puts "Placing [llength $south] pins on the south edge from x = [format %.3f $x] um"
foreach name $south {
  place_pin -pin_name $name -layer [$pin_layer getName] -location [list $x $y] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Line the digest pins up with the first and last tiles' own digest pins
set layout [array_origins]
set tile_master [[ord::get_db] findMaster $::env(ARRAY_TILE_MASTER)]
set tile_y [dict get $layout tile_y]
set digest_count 0
foreach {base edge_x} [list digest_in [expr {$die_left + $pin_length / 2}] digest_out [expr {$die_right - $pin_length / 2}]] {
  foreach name [concat [bus_ports ${base}_data] [bus_ports ${base}_valid]] {
    set mterm [$tile_master findMTerm $name]
    if {$mterm eq "NULL"} {
      error "the tile has no pin $name"
    }
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set y [expr {$tile_y + [ord::dbu_to_microns [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]}]
    set width [ord::dbu_to_microns [expr {[$geometry yMax] - [$geometry yMin]}]]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
    incr digest_count
  }
}
puts "Placed $digest_count digest pins at the tiles' digest band"
