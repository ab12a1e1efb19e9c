# Hand-off session helpers

proc progress {message} {
  puts "handoff: [clock format [clock seconds] -format %T] $message"
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      utl::error FLW 951 "Missing or empty input $file."
    }
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Write the worst setup and hold slack of every signal port, in ps
proc write_port_slacks {path} {
  set ports [concat [all_inputs] [all_outputs]]
  if {![llength $ports]} {
    utl::error FLW 952 "The design has no ports."
  }
  set file [open $path w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
    puts $file [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $file
  progress "wrote the slacks of [llength $ports] ports to $path"
}
