# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 250

# Find the free scan ports. A scan_in port that already drives something belongs to a chain of a
# hardened block below, so only the unloaded ones start chains of this level.
set chain_indices {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend chain_indices $index
  }
}
set chain_indices [lsort -integer $chain_indices]
set chains [llength $chain_indices]
if {!$chains} {
  utl::error FLW 930 "The design has no free scan_in ports."
}

# Return the port that clocks a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops of each clock with their centres
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 931 "No clock port reaches [$inst getName]."
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count 0
dict for {clock flops} $domains {
  incr count [llength $flops]
}
if {[dict size $domains] > $chains} {
  utl::error FLW 932 "[dict size $domains] clocks need a chain each, and there are $chains scan ports."
}

# Share the chains between the clocks in proportion to their flops, largest remainder first
set order [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
  [lsort -index 0 [lmap clock [dict keys $domains] {list $clock [dict get $domains $clock]}]]]
set shares {}
set given 0
foreach entry $order {
  set share [expr {max(1, [llength [lindex $entry 1]] * $chains / $count)}]
  dict set shares [lindex $entry 0] $share
  incr given $share
}
set remainders [lsort -real -decreasing -index 1 [lmap entry $order {
  list [lindex $entry 0] [expr {double([llength [lindex $entry 1]]) * $chains / $count - [dict get $shares [lindex $entry 0]]}]
}]]
for {set index 0} {$given < $chains} {incr index} {
  dict incr shares [lindex $remainders [expr {$index % [llength $remainders]}] 0]
  incr given
}
dict for {clock share} $shares {
  set size [llength [dict get $domains $clock]]
  set longest [expr {($size + $share - 1) / $share}]
  if {$longest > $chain_limit} {
    utl::error FLW 933 "$size scan flops on $clock need chains of $longest, over the limit of $chain_limit."
  }
  utl::info FLW 934 "Stitching $size scan flops on $clock into $share chains of at most $longest."
}

# Remove the temporary ties on the scan inputs and on the scan outputs
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      return 1
    }
  }
  return 0
}
set ties 0
dict for {clock flops} $domains {
  foreach entry $flops {
    set scan_input [[lindex $entry 0] findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
      continue
    }
    $scan_input disconnect
    if {[llength [$net getITerms]] == 1} {
      incr ties [remove_tie $net]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
foreach chain $chain_indices {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 935 "scan_in\[$chain\] has no scan_out\[$chain\] to end on."
  }
  incr ties [remove_tie [$port getNet]]
}
utl::info FLW 936 "Removed $ties scan ties."

# Port buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_input A
set buffer_output Y
set row_bottom [[$block getCoreArea] yMin]

# Buffer a scan port next to its pin
proc port_buffer {port name} {
  upvar buffer_master master row_bottom bottom
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $bottom
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Write the chain order for the shift simulation
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "# Chains from scan_in to scan_out. Every SDFH inverts once (SI to QN), so a bit shifted in"
puts $order_file "# is stored inverted when its position is odd, and leaves a chain of odd length inverted."
puts $order_file "# Instance names are the netlist's, without escapes."
puts $order_file "# chain\tposition\tstored_inverted\tinstance"

set wire_total 0.0
set wire_longest 0.0
set chain_longest 0
set next 0
foreach entry $order {
  set clock [lindex $entry 0]
  set share [dict get $shares $clock]
  set size [llength [lindex $entry 1]]

  # Cut the clock's flops into columns of equal count from west to east, so that the chains of
  # neighbouring ports run side by side and do not cross on their way to the pins.
  set flops [lsort -integer -index 1 [lindex $entry 1]]
  set start 0
  for {set part 0} {$part < $share} {incr part} {
    set chain [lindex $chain_indices $next]
    incr next
    set length [expr {$size / $share + ($part < $size % $share)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set chain_longest [expr {max($chain_longest, $length)}]

    # Run north along the west half of the column and back south along the east half
    set half [expr {$length / 2}]
    set west [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $column $half end]]

    # A chain must not end on a synchronizer's first stage, whose output is not yet settled in
    # capture. Such a flop is moved to the head of the chain, where it only takes scan_in.
    set links [concat $west $east]
    while {[regexp {_sync\.stage1\M} [[lindex $links end 0] getName]]} {
      if {[regexp {_sync\.stage1\M} [[lindex $links 0 0] getName]]} {
        utl::error FLW 938 "Chain $chain holds only synchronizer first stages at both ends."
      }
      set links [concat [lrange $links end end] [lrange $links 0 end-1]]
    }

    # Buffer the scan input onto the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [port_buffer $in_port scan_in_buffer_$chain]
    [$in_buffer findITerm $buffer_input] connect [$in_port getNet]
    set net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm $buffer_output] connect $net

    # Link each flop's QN to the next flop's SI
    lassign [$in_buffer getLocation] previous_x previous_y
    set wire 0.0
    set position 0
    foreach flop_entry $links {
      lassign $flop_entry flop x y
      [$flop findITerm SI] connect $net
      set wire [expr {$wire + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
      set previous_x $x
      set previous_y $y
      puts $order_file "$chain\t$position\t[expr {$position % 2}]\t[string map {\\ {}} [$flop getName]]"
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${chain}_q$position]
        $output connect $net
      }
      incr position
    }

    # Buffer the last QN onto the scan output
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_buffer [port_buffer $out_port scan_out_buffer_$chain]
    [$out_buffer findITerm $buffer_input] connect $net
    [$out_buffer findITerm $buffer_output] connect [$out_port getNet]
    lassign [$out_buffer getLocation] x y
    set wire [expr {$wire + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]

    set wire_total [expr {$wire_total + $wire}]
    set wire_longest [expr {max($wire_longest, $wire)}]
    puts $order_file "# chain $chain on $clock: $length flops, scan_out [expr {$length % 2 ? "inverted" : "not inverted"}]"
  }
}
close $order_file
utl::info FLW 937 [format "Stitched %d chains, longest %d flops, %.0f um of chain wire (longest chain %.0f um)." \
  $chains $chain_longest $wire_total $wire_longest]

# Legalize the port buffers and connect their supplies
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
