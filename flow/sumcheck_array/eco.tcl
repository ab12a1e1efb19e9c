# Closing ECO on the routed top

# The stage reads the flow's routed database with its extraction, which sign-off extracts alike,
# takes the buffer chains out of the digest hops, moves the port registers of early and late clock
# leaves, repairs with margins until setup and hold hold with the extraction read back for every
# net whose pins did not change, and routes the changed nets and the other nets of their cells
# among the wires of all other nets. It merges the two rounds of release 1.0's closing ECO, whose
# records stay in runs/.

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %T] $message"
}

set eco_dir [file dirname [file normalize [info script]]]
progress "reading $::env(ECO_SOURCE)/6_final.odb"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# The changed nets are estimated with wire RC fitted to the top's own extraction (eco_wire_rc.tcl,
# make wire-rc on the base flow's routed top), since the fit to the tile that the flow's stages
# use gives the top's long nets too little capacitance (M5 0.142 against 0.183 fF/um) and the
# placement average too much resistance (56.1 against 29.8 ohm/um): with it, release 1.1's
# closing ECO read +13.1 ps before its route and +9.1 ps at sign-off. With this file and the
# passes below ending at +14 ps, the sign-off's timing read +11.4 ps (runs/release_1_1.rst).
source [file join $eco_dir eco_wire_rc.tcl]
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement

# Keep scan_en and rst_n to their hold budgets, and time the hclk chains' scan inputs from hclk, as
# shift mode does: counted from clk they reach only hclk registers, where the crossing's false hold
# path would take them out of hold repair.
set_input_delay {*}[at_mean_arrival clk] -min 200 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set hclk_scan_in [get_ports {scan_in[152] scan_in[153] scan_in[154]}]
set_input_delay {*}[at_mean_arrival hclk] -add_delay -max 100 $hclk_scan_in
set_input_delay {*}[at_mean_arrival hclk] -add_delay -min 0 $hclk_scan_in

proc report_state {} {
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
report_state
report_parasitic_annotation

# Record every cell's place and master, and every net's pins
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins_before {}
set routed_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set routed_before [$net getName] 1
    }
  }
}

# Digest hops through buffer chains. Each tile's digest output faces the next tile's digest input
# across an 8 um channel without rows, so the hop needs no cell. The base flow gave 20 bits of the
# hop from tile 3 to tile 4 chains of hold buffers, wire buffers and inverters (60 cells on the
# first round's layout) in the rows about 100 um below, and the long wires up to tile 4's pins
# then missed their 80 ps slew limit. The chains are not needed for hold: on the routed layouts
# every hop without a chain has 63 to 74 ps of hold slack, and the round stops unless the chained
# pins keep 30 ps without their chains (49 ps on release 1.0's layout).
# Each chain must consist of buffers and an even number of inverters that drive one pin each; a
# chained pin then takes the previous tile's output net directly, and the chain's cells and nets
# are removed.
proc digest_chain {iterm} {
  # The buffers and inverters between a tile's digest input and the tile output that drives it,
  # and that output's net; an empty chain where no tile output drives the input this way
  set chain {}
  set branched {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "eco: no driver on [$net getName] ahead of a digest input"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(ARRAY_TILE_MASTER)} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list {} $net]
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      lappend branched [$net getName]
    }
    lappend chain $inst
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set net [$input getNet]
  }
  if {[llength $branched] > 0} {
    error "eco: the digest chain ahead of [[$iterm getNet] getName] has nets with more than one load: $branched"
  }
  set inverters [llength [lsearch -all -regexp [lmap cell $chain {[$cell getMaster] getName}] ^INV]]
  if {$inverters % 2 != 0} {
    error "eco: the digest chain ahead of [[$iterm getNet] getName] inverts"
  }
  return [list $chain $net]
}
# Find every chain first, and make a net for each hop before any net is removed: the database
# gives a removed net's slot to the next net made, and the timer would then keep the removed
# net's parasitics on the new one
set hops {}
foreach tile_inst [$block getInsts] {
  if {[[$tile_inst getMaster] getName] ne $::env(ARRAY_TILE_MASTER)} {
    continue
  }
  foreach iterm [$tile_inst getITerms] {
    if {![string match digest_in_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [digest_chain $iterm] chain source
    if {[llength $chain] > 0} {
      lappend hops [list $iterm $chain $source [odb::dbNet_create $block "digest_hop_[llength $hops]"]]
    }
  }
}
# A hop's new net takes the old one's name and joins the two tiles, so that no parasitics of the
# old route stay on it; the estimator gives it none either, which for 8 um of wire is about 1.5 fF
set digest_pins 0
set digest_cells 0
set digest_loads {}
foreach hop_entry $hops {
  lassign $hop_entry iterm chain source hop
  set chain_nets {}
  foreach inst $chain {
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && $net ne $source && [$net getSigType] eq "SIGNAL"} {
        dict set chain_nets [$net getName] $net
      }
    }
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  dict for {name net} $chain_nets {
    odb::dbNet_destroy $net
  }
  set source_name [$source getName]
  foreach other [$source getITerms] {
    $other disconnect
    $other connect $hop
  }
  odb::dbNet_destroy $source
  $hop rename $source_name
  $iterm connect $hop
  lappend digest_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr digest_pins
  incr digest_cells [llength $chain]
}
progress "digest hops: $digest_cells chain cells removed ahead of $digest_pins digest inputs"
report_parasitic_annotation
set digest_hold 1e9
foreach name $digest_loads {
  set slack [get_property [get_pins $name] slack_min]
  if {$slack < $digest_hold} {
    set digest_hold $slack
    set digest_worst $name
  }
}
if {$digest_pins > 0} {
  progress [format "digest hops: worst hold slack %.1f ps at %s without the chains" $digest_hold $digest_worst]
  if {$digest_hold < 30} {
    error "eco: a digest hop without its chain has $digest_hold ps of hold slack, under 30 ps"
  }
}

# Port register skew as sign-off measures it: each port register's clock arrival against the mean
# arrival of all the clock's sinks, where an arrival is the mean of the early and the late one at
# the slow corner. On release 1.0's layout this gives sign-off's figures: 511.8 ps for the
# latest port register (u_bank_ctrl_7.write_data_q[2]) against a mean of 466.7 ps.
proc slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: cannot read the clock arrival of [get_full_name $pin] from: $text"
  }
  return [expr {($early + $late) / 2.0}]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Port registers: those that a data port's path starts or ends at, as in sign-off's func mode,
# where scan_en and scan_mode are held and scan_in, scan_out and the resets count
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|hclk|scan_en|scan_mode)$} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_clock_pins {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && [get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
set clk_sinks [all_registers -clock clk -clock_pins]
proc report_port_skew {clk_sinks port_pins} {
  set mean [mean_arrival $clk_sinks]
  set arrivals [lmap pin $port_pins {slow_arrival $pin}]
  set latest [lindex [lsort -real -decreasing -index 1 [lmap pin $port_pins arrival $arrivals {list $pin $arrival}]] 0]
  set earliest [lindex [lsort -real -increasing -index 1 [lmap pin $port_pins arrival $arrivals {list $pin $arrival}]] 0]
  progress [format "port skew: %d clk port registers from %.1f (%s) to %.1f ps (%s), mean of the %d clk sinks %.1f ps" \
    [llength $port_pins] [lindex $earliest 1] [get_full_name [lindex $earliest 0]] [lindex $latest 1] \
    [get_full_name [lindex $latest 0]] [llength $clk_sinks] $mean]
  return [list $mean $arrivals]
}
lassign [report_port_skew $clk_sinks [dict values $port_clock_pins]] sink_mean arrivals

proc db_inst {name} {
  # The database escapes the brackets of bus bits in flop names
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Give the latest port registers an earlier clock: those more than 80% of the limit (5% of the
# period, 44.65 ps) after the mean move to the nearest leaf within 40 um (80 um beyond the limit)
# whose registers arrive within 10 ps of the mean and which drives fewer than 32 of them. Release 1.0 moved them one
# level up the tree behind a BUFx12f of their own, but on this layout the level above is a
# trunk net that drives the leaf buffers, and the three new loads made the moved registers later
# (508 to 585 ps) and pushed the trunk's edge over the slew bound.
# A register beyond the limit itself with no such leaf in reach tries every leaf with room within
# 80 um, nearest first, and stays on the first at which its own arrival, timed after the move,
# lies within 80% of the limit of the mean. The tree builder hung two leaves of the bank-2 corner
# (clkbuf_leaf_5_clk and clkbuf_leaf_68_clk, about 190 um by 80 um) on a level-5 buffer 60 um
# away, whose edge reaches them at 250 ps, so that their registers arrive 120 ps after the mean
# and every leaf near them either as late or 30 ps early; u_round_sum_tree.level1[5] there failed
# sign-off's port skew by 74 ps (runs/tile_reset_scan_enable.rst).
# A register moves only to a leaf that hangs from the same clock source as its own, through
# buffers alone, so that no register moves onto a gated branch.
proc tree_source {db_net} {
  # The first net above a clock net that no buffer drives: a port's net or a gate's output
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [$db_net getName]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "eco: the clock buffer [[$driver getInst] getName] has no input net"
    }
    set db_net [$input getNet]
  }
  error "eco: no clock source within 64 buffers above [$db_net getName]"
}
set sink_arrival {}
set leaf_sinks {}
foreach pin $clk_sinks {
  dict set sink_arrival [get_full_name $pin] [slow_arrival $pin]
  dict lappend leaf_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set leaves {}
set room_leaves {}
dict for {leaf names} $leaf_sinks {
  set db_net [$block findNet $leaf]
  if {$db_net eq "NULL" || [llength $names] >= 32} {
    continue
  }
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $sink_arrival $name]}]
  }
  set leaf_mean [expr {$sum / [llength $names]}]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set entry [list $leaf $db_net $x $y $leaf_mean [tree_source $db_net]]
      lappend room_leaves $entry
      if {abs($leaf_mean - $sink_mean) <= 10} {
        lappend leaves $entry
      }
    }
  }
}
progress "port skew: [llength $leaves] leaves within 10 ps of the mean with room for a register, [llength $room_leaves] with room"
set late_limit [expr {$sink_mean + 0.8 * 44.65}]
set late_moved {}
foreach pin [dict values $port_clock_pins] arrival $arrivals {
  if {$arrival <= $late_limit} {
    continue
  }
  set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm CLK]
  set own_net [$iterm getNet]
  set own_source [tree_source $own_net]
  # Look up to 80 um away for a register beyond the limit itself
  set beyond [expr {$arrival > $sink_mean + 44.65}]
  set nearest ""
  set nearest_distance [expr {($beyond ? 80.0 : 40.0) * $dbu}]
  foreach leaf $leaves {
    lassign $leaf name db_net leaf_x leaf_y leaf_mean source
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance && $name ne [$own_net getName] && $source eq $own_source} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    lassign $nearest name db_net
    $iterm disconnect
    $iterm connect $db_net
    lappend late_moved $pin
    progress [format "port skew: %s at %.1f ps, %.1f ps after the mean, moved to %s %.1f um away" \
      [get_full_name $pin] $arrival [expr {$arrival - $sink_mean}] $name [expr {$nearest_distance / double($dbu)}]]
    continue
  }
  if {!$beyond} {
    progress [format "port skew: %s at %.1f ps, %.1f ps after the mean, has no leaf near it" \
      [get_full_name $pin] $arrival [expr {$arrival - $sink_mean}]]
    continue
  }
  set candidates {}
  foreach leaf $room_leaves {
    lassign $leaf name db_net leaf_x leaf_y leaf_mean source
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= 80.0 * $dbu && $name ne [$own_net getName] && $source eq $own_source} {
      lappend candidates [list $distance $leaf]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance leaf
    lassign $leaf name db_net
    $iterm disconnect
    $iterm connect $db_net
    set moved_arrival [slow_arrival $pin]
    if {abs($moved_arrival - $sink_mean) <= 0.8 * 44.65} {
      set placed 1
      lappend late_moved $pin
      progress [format "port skew: %s at %.1f ps, %.1f ps after the mean and with no leaf near the mean in reach, moved to %s %.1f um away, where it arrives at %.1f ps" \
        [get_full_name $pin] $arrival [expr {$arrival - $sink_mean}] $name [expr {$distance / double($dbu)}] $moved_arrival]
      break
    }
    $iterm disconnect
    $iterm connect $own_net
  }
  if {!$placed} {
    progress [format "port skew: %s at %.1f ps, %.1f ps after the mean, arrives within 80%% of the limit at none of the %d leaves with room within 80 um" \
      [get_full_name $pin] $arrival [expr {$arrival - $sink_mean}] [llength $candidates]]
  }
}
if {[llength $late_moved] > 0} {
  report_port_skew $clk_sinks [dict values $port_clock_pins]
  foreach pin $late_moved {
    progress [format "port skew: %s now at %.1f ps" [get_full_name $pin] [slow_arrival $pin]]
  }
}

# Give the earliest port registers a later clock: those more than 80% of the limit before the mean
# move behind a BUFx4f of their own at their centre, fed from their leaf. Release 1.0's first ECO
# round needed this for the stream unload's output registers on the earliest leaves.
lassign [report_port_skew $clk_sinks [dict values $port_clock_pins]] sink_mean arrivals
set early_limit [expr {$sink_mean - 0.8 * 44.65}]
set early_pins {}
foreach pin [dict values $port_clock_pins] arrival $arrivals {
  if {$arrival < $early_limit} {
    dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    progress [format "port skew: %s at %.1f ps, %.1f ps before the mean" [get_full_name $pin] $arrival \
      [expr {$sink_mean - $arrival}]]
  }
}
set early_buffers 0
dict for {leaf pins} $early_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[db_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $leaf] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name port_early_$early_buffers \
    -net_name port_early_net_$early_buffers
  progress "port skew: [llength $pins] registers of $leaf moved behind port_early_$early_buffers"
  incr early_buffers
}
foreach net [$block getNets] {
  if {[string match port_early_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
if {$early_buffers > 0} {
  report_port_skew $clk_sinks [dict values $port_clock_pins]
}

# Tile inputs driven from more than 40 um away whose edge is over 75% of the pins' 80 ps: a buffer of
# their own beside the pin (30 pins on release 1.0's layout, 20 of them tile 4's digest inputs).
# Release 1.0's first ECO round mended tile 4's digest inputs under placement estimates with buffers
# about 100 um below the pins, and the routed nets came out at up to 0.24 ns against the pins'
# 80 ps; a second repair on estimates did the same. A buffer 2 um out from the tile's edge drives
# each such pin over a wire that no route can make long.
set tile_buffers 0
foreach tile_inst [$block getInsts] {
  if {[[$tile_inst getMaster] getName] ne $::env(ARRAY_TILE_MASTER)} {
    continue
  }
  set box [$tile_inst getBBox]
  foreach iterm [$tile_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set pin [get_pins "[$tile_inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set slew [get_property $pin slew_max]
    if {$distance <= 40 || $slew <= 0.75 * 80} {
      continue
    }
    # 2 um out from the nearest edge of the tile
    set out [expr {2 * $dbu}]
    set edges [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $out}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $out}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $out}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $out}]]]
    set nearest [lindex [lsort -integer -index 0 -stride 2 $edges] 1]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]] \
      -buffer_name tile_input_$tile_buffers -net_name tile_input_net_$tile_buffers
    progress [format "tile input: %s at %.1f ps, driven %.0f um away, behind tile_input_%d" \
      [get_full_name $pin] $slew $distance $tile_buffers]
    incr tile_buffers
  }
}
progress "tile input: $tile_buffers buffers"

# Repair on the extracted parasitics: slew first, then setup with a margin for the changed nets'
# estimates, then hold with the delay cells, then slew and hold again after the new buffers
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_design -slew_margin 25 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
repair_design -slew_margin 25 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 15 -verbose

# The repair estimates every net that it touches from placement, resized cells' nets too, and
# those estimates run short of the extraction on long nets: with every net estimated, the first
# round's worst paths (stream load into bank controller 0's write data) read +56 ps where their
# extraction gives -24 ps. A net whose pins did not change keeps its route, so it takes its
# extracted parasitics back after each repair, and the repair runs again until setup holds on them.
proc restore_extraction {} {
  global block net_pins_before routed_before
  set keep {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed_before $name] && [dict get $net_pins_before $name] eq [net_pins $net]} {
      lappend keep $name
    }
  }
  set list_file $::env(RESULTS_DIR)/eco_restore.txt
  set subset $::env(RESULTS_DIR)/eco_restore.spef
  set handle [open $list_file w]
  puts $handle [join $keep "\n"]
  close $handle
  exec python3 $::env(PROJECT_ROOT)/flow/common/spef_subset.py $::env(ECO_SOURCE)/6_final.spef \
    $list_file $subset
  read_spef $subset
  progress "extraction read back for [llength $keep] nets whose pins did not change"
}
# Each pass reads the extraction back and ends when setup keeps 14 ps and hold 10 ps; otherwise it
# repairs setup and hold again, and the next pass reads back again. At most five passes; the
# round goes on with what the last reading gives. On release 1.0's layout the third pass read
# +10.7 ps, and the route then left +1.2 ps, where the changed nets' estimates gave way to their
# routes. A repair of slew in each pass changed nothing there (24 far-end slews that it does not
# mend), and a setup margin of 20 ps in place of 15 ps read only +1.4 ps after four passes.
for {set pass 1} {$pass <= 5} {incr pass} {
  restore_extraction
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  progress [format "restore pass %d: setup %.1f ps, hold %.1f ps" $pass $setup $hold]
  if {($setup >= 14 && $hold >= 10) || $pass == 5} {
    break
  }
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 15 -verbose
}

# Pins that the repair leaves over 85% of the cells' 0.32 ns slew limit, at the far end of a long
# net, which the repair judges by its driver (place24063/A at 0.307 ns on the first round's
# layout, 146 um from its driver): a buffer halfway between driver and pin drives the pin alone.
# The tighter limit holds in this session only; the tiles' inputs keep their own 80 ps.
set_max_transition [expr {0.85 * 320}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set text [sta::redirect_string_end]
set split_buffers 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    progress "slew: port $name over 85% of its limit, left to the port's own buffer"
    continue
  }
  if {$pin eq ""} {
    error "eco: slew over its limit on $name, which is no instance pin"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
  }
  if {$db_net eq "NULL"} {
    error "eco: no net [get_full_name $net] in the database"
  }
  # Leave clock nets to the tree, since a data buffer in a trunk would move every leaf below it
  if {[$db_net getSigType] eq "CLOCK"} {
    progress "slew: $name on clock net [get_full_name $net] over 85% of its limit, left to the tree"
    continue
  }
  set ends {}
  foreach iterm [$db_net getITerms] {
    set iterm_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] || [string map {\\ {}} $iterm_name] eq [get_full_name $pin]} {
      lassign [$iterm getAvgXY] found x y
      lappend ends $x $y
    }
  }
  if {[llength $ends] != 4} {
    error "eco: cannot find driver and load of $name on [get_full_name $net]"
  }
  lassign $ends x0 y0 x1 y1
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pin \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name slew_split_$split_buffers -net_name slew_split_net_$split_buffers
  progress "slew: $name on [get_full_name $net] driven by slew_split_$split_buffers"
  incr split_buffers
}

# Delay cells in front of the registers that capture tile outputs
# The repair passes left u_bank_ctrl_0.capture_data[13] at +4.1 ps of hold, with the boundary's
# 16 ps uncertainty, and inserted nothing there in any pass, after the first setup repair had
# taken out the delay cell in front of it. Sign-off then read +5.0 ps at FF and flat timing
# +0.7 ps, under the +3 ps target. A delay cell on the register's side gives each such register
# under 10 ps of hold about 10 ps more at FF, where its setup slack leaves room for it.
set boundary_hold_cells 0
foreach pin [get_pins {u_bank_ctrl_*.capture_*/D u_digest_out.*/D}] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold >= 10} {
    continue
  }
  if {$setup < 100} {
    progress [format "boundary hold: %s at %.1f ps of hold has %.1f ps of setup, left as it is" \
      [get_full_name $pin] $hold $setup]
    continue
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell for the pin [get_full_name $pin] in the database"
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name boundary_hold_$boundary_hold_cells -net_name boundary_hold_net_$boundary_hold_cells
  progress [format "boundary hold: %s at %.1f ps of hold and %.1f ps of setup, behind boundary_hold_%d, now %.1f ps" \
    [get_full_name $pin] $hold $setup $boundary_hold_cells [get_property $pin slack_min]]
  incr boundary_hold_cells
}
progress "boundary hold: $boundary_hold_cells delay cells"
report_state
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY) == 1} {
  progress "stopping after the repair, as ECO_REPAIR_ONLY asks"
  exit
}

# A cell that kept its place and changed only its threshold voltage flavour (the masters' names
# differ only in the _L, _R or _SL ending) stays where it is: the kit's three flavours of a cell
# have the same outline and the same pin and obstruction shapes on every routing layer. Its nets
# are routed again all the same: with their wires kept, the route stopped with DRT-1231 on
# u_bank_ctrl_5.write_data_q[116]/SE, 40% into its first pass.
proc same_place {inst} {
  global before
  if {![dict exists $before [$inst getName]]} {
    return 0
  }
  lassign [dict get $before [$inst getName]] location master
  set flavourless {_ASAP7_75t_(L|R|SL)$}
  return [expr {$location eq [$inst getLocation]
    && [regsub $flavourless $master {}] eq [regsub $flavourless [[$inst getMaster] getName] {}]}]
}
proc unchanged_cell {inst} {
  global before
  return [expr {[same_place $inst] && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]}]
}

# Place the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[same_place $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the nets of new, moved and resized cells, and every net whose pins changed
set nets {}
set changed_cells 0
set flavour_swaps 0
foreach inst [$block getInsts] {
  if {[unchanged_cell $inst]} {
    continue
  }
  if {[same_place $inst]} {
    incr flavour_swaps
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
    continue
  }
  set pins [net_pins $net]
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins
      || ([$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1)} {
    dict set nets $name $net
  }
}
progress "$changed_cells new, moved or resized cells, [dict size $nets] nets to route; $flavour_swaps of the cells changed flavour only"

# Rip up each changed net and remove its guides, and let the global router route the nets without
# a guide. Guides drawn by hand over a net's pins made detailed route stop in its guide tile pass,
# and incremental global route, which takes up only the nets that its callbacks mark, wrote no
# guide for these.
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set unguided {}
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
progress "[llength $unguided] of [dict size $nets] nets without a guide after global route: [lrange $unguided 0 9]"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets without a guide"
}

# Take the wires off the nets of every cell that a changed net reaches too, keeping their guides,
# and route those and the changed nets among the wires of all other nets. A route of the changed
# nets alone stopped in its first pass with DRT-1231 (u_bank_ctrl_5.write_data_q[116]/SE without an
# access point), as release 1.0's first round had, and so it did when the local nets beside every changed
# net's pins (21,242 nets of at most 16 pins within 10 um) lost their wires too, which left the
# clock and scan enable nets of those cells in place. With every net of the changed nets' cells
# unrouted, the first pass went through (11,431 nets besides the changed ones on the first round's
# layout). ECO_FULL_ROUTE=1 takes the wires off every net instead, which routes clean but
# moves every net. Where the router still finds a pin without an access point, as on
# u_bank_ctrl_6.write_data_q[13]/SI in its third pass on release 1.1's layout, eco_route.tcl routes
# again without that cell's wires (level.mk).
# The clock nets of those cells go too. Kept, u_bank_ctrl_5.write_data_q[116]/SE had no access
# point again (DRT-1231) once its scan enable net was routed beside its kept clock wire. Routed
# again, the clock leaves of the digest port registers moved by up to 12 ps, and the scan hop
# between two of them kept 0.8 ps of hold at FF at sign-off.
set neighbours {}
set clock_neighbours 0
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}
          || [dict exists $nets [$other_net getName]] || [dict exists $neighbours [$other_net getName]]} {
        continue
      }
      dict set neighbours [$other_net getName] $other_net
      if {[$other_net getSigType] eq "CLOCK"} {
        incr clock_neighbours
      }
    }
  }
}
progress "$clock_neighbours clock nets among the [dict size $neighbours] nets of the changed nets' cells"
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
      dict set neighbours [$net getName] $net
    }
  }
}
set kept_guides 0
dict for {name net} $neighbours {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr kept_guides
  }
}
progress "routing [dict size $nets] changed nets, and $kept_guides nets of their cells again along their guides"
write_db $::env(RESULTS_DIR)/eco_route_start.odb
source [file join $eco_dir eco_route.tcl]
