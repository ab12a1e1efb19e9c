# Hand-off constraints with plain port delays

source [file join [file dirname [info script]] handoff_common.tcl]

# Check the inputs
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
require_files [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC)]

# Read the corner, the routed level and its extraction
progress "reading the $corner Liberty"
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
progress "reading $::env(VIEW_ODB) and $::env(VIEW_SPEF)"
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the committed constraints as the sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  progress "reading $sdc"
  uplevel #0 [list source $sdc]
}
write_port_slacks $::env(VIEW_SLACKS)

# Write the constraints as the timer holds them
set design [get_name [sta::top_instance]]
set held $::env(VIEW_WORK)/[file tail $::env(VIEW_OUT)].held
write_sdc -no_timestamp -digits 4 $held

# Replace each reference pin by its clock arrival at this corner. An input delay adds the arrival,
# and an output delay subtracts it, because it moves the external capture edge. The -max delay
# takes the late arrival and the -min delay the early one, as the timer does.
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 953 "The reference pin $pin has no clock arrival."
  }
  return [sta::time_sta_ui [$path arrival]]
}

set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$}
set lines {}
set resolved 0
set references {}
set output_arrivals {}
foreach line [split [string trimright [read_text $held] \n] \n] {
  if {![regexp $pattern $line -> command direction delay options pin ports port]} {
    lappend lines $line
    continue
  }
  if {[regexp {(^| )-(min|max)( |$)} $options -> - side]} {
    set sides [list $side $options]
  } else {
    set sides [list max "$options -max" min "$options -min"]
  }
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
  foreach {side side_options} $sides {
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [expr {$delay + $sign * [arrival $pin $side]}]
    lappend lines "$command [format %.4f $value] $side_options $ports"
    if {$direction eq "output"} {
      dict set output_arrivals $port $side [list $clock [arrival $pin $side]]
    }
  }
  dict incr references $pin
  incr resolved
}
progress "resolved $resolved port delays against [dict size $references] reference pins"

# Add a bound of its own to each output that a path delay reaches with -ignore_clock_latency.
# Such a bound drops the reference pin's arrival together with the clock latency, so the plain
# output delay would loosen it by that arrival. An input keeps the arrival, and needs none.
set commands [split [string map [list "\\\n" " "] [join $lines \n]] \n]
set bounds {}
foreach command $commands {
  if {![regexp {^set_(max|min)_delay (.*) (\S+)$} $command -> kind options value]
      || ![string match *-ignore_clock_latency* $options]} {
    continue
  }
  set rest [regsub -all {\s+} [regsub -all {\-(from|to) \[[^\]]*\]|\-ignore_clock_latency} $options ""] " "]
  if {[string trim $rest] ne ""} {
    utl::error FLW 962 "Cannot carry over a path delay with '$rest': $command"
  }
  set from ""
  regexp {\-from (\[[^\]]*\])} $options -> from
  set to ""
  regexp {\-to (\[[^\]]*\])} $options -> to
  set side [expr {$kind eq "max" ? "max" : "min"}]
  set targets {}
  dict for {port sides} $output_arrivals {
    set clock [lindex [dict get $sides $side] 0]
    if {$to eq "" || [regexp "^\\\[get_clocks \\{(.*)\\}\\\]$" $to -> clocks] && $clock in $clocks} {
      lappend targets $port
    } elseif {[string match {\[get_ports*} $to] && $port in [lmap object [eval [string range $to 1 end-1]] {get_full_name $object}]} {
      utl::error FLW 963 "Cannot carry over a path delay to the output $port itself: $command"
    }
  }
  if {![llength $targets]} {
    continue
  }
  set search [list -to [get_ports $targets] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend search -from [eval [string range $from 1 end-1]]
  }
  foreach end [find_timing_paths {*}$search] {
    if {![$end is_path_delay]} {
      continue
    }
    set port [get_full_name [$end pin]]
    set shifted [expr {$value - [lindex [dict get $output_arrivals $port $side] 1]}]
    lappend bounds "set_${kind}_delay -ignore_clock_latency[expr {$from eq "" ? "" : " -from $from"}] -to \[get_ports {$port}\] [format %.4f $shifted]"
  }
}
if {[llength $bounds]} {
  lappend lines "# Path delays to outputs, less the clock arrival that the plain output delay leaves out"
  lappend lines {*}$bounds
}
progress "added [llength $bounds] path delays to outputs"

# Check the result
set text [join $lines \n]
if {[string match *-reference_pin* $text]} {
  utl::error FLW 954 "A reference pin is left in the written constraints."
}
if {![regexp {\ncreate_clock } $text] || ![regexp {\nset_input_delay } $text] || ![regexp {\nset_output_delay } $text]} {
  utl::error FLW 955 "The written constraints lack clocks or port delays."
}

# Write the hand-off constraints
set file [open $::env(VIEW_OUT) w]
set mode_names {func functional shift "scan shift" capture "scan capture"}
puts $file "# [string totitle [string map {_ " "} $design]], [dict get $mode_names $mode] mode, $corner corner"
puts $file "# Written by flow/common/write_handoff_sdc.tcl at commit $::env(VIEW_COMMIT), from"
foreach sdc $::env(VIEW_SDC) {
  puts $file "#   [string map [list $::env(VIEW_ROOT)/ {}] $sdc]"
}
puts $file "# on [string map [list $::env(VIEW_ROOT)/ {}] $::env(VIEW_ODB)] with [string map [list $::env(VIEW_ROOT)/ {}] $::env(VIEW_SPEF)]."
puts $file "# Port delays count from the ideal clock edge and include the clock arrival at this corner at"
puts $file "# the register that the committed constraints take as reference, so they hold for this corner only."
puts $file "set_units -time ps -capacitance fF"
puts $file $text
close $file
progress "wrote $::env(VIEW_OUT)"
