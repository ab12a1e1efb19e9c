# Tile pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort pins by bus name, then by bit
proc bit_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend keyed [list $base $bit $name]
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# Return the track of a layer nearest to a coordinate, in microns
proc nearest_track {layer coordinate direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Place a row of pins on one edge at a fixed step, alternating between two layers
proc place_row {names edge start step layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set length 0.4
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    set along [expr {$start + $index * $step}]
    switch $edge {
      south {
        set location [list [nearest_track $layer $along x] [expr {$length / 2}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {$length / 2}] [nearest_track $layer $along y]]
        set size [list $length $width]
      }
      east {
        set location [list [expr {$die_right - $length / 2}] [nearest_track $layer $along y]]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Group the signal pins by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match digest_in_* $name]} {
    lappend west $name
  } elseif {[string match digest_out_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# Put the digest pins in bit order in a band along the north edge, at the same heights on both
# edges so that the hop between neighbouring tiles is a set of straight wires. Alternate pins go on
# M4 and M6, so each layer has a pin every 0.192 um, which is four M4 or three M6 tracks.
set side_step 0.096
set band_top [expr {double([$die yMax]) / $dbu - 2.0}]
set band_bottom [expr {$band_top - [llength $west] * $side_step}]
place_row [bit_order $west] west $band_bottom $side_step {M4 M6}
place_row [bit_order $east] east $band_bottom $side_step {M4 M6}

# Centre the operand, clock, reset and scan pins on the south edge, with the operand input on the
# west side of the clock and the operand output on its east side
set ordered {}
foreach pattern {scan_in* opnd_in_* clk rst_n scan_en scan_mode opnd_out_* scan_out*} {
  set matched [lsearch -all -inline -glob $south $pattern]
  lappend ordered {*}[bit_order $matched]
  set south [lsearch -all -inline -not -glob $south $pattern]
}
lappend ordered {*}[bit_order $south]
# Alternate M3 and M5, so each layer has a pin every 0.288 um, which is eight M3 or six M5 tracks.
set bottom_step 0.144
set die_centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set row_start [expr {$die_centre - ([llength $ordered] - 1) * $bottom_step / 2}]
place_row $ordered south $row_start $bottom_step {M3 M5}

utl::info FLW 920 "Pins: [llength $west] west, [llength $east] east, [llength $ordered] south."
