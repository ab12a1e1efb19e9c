# Cell mix of a routed database

# Run by make cell-mix
if {![info exists ::env(CELL_MIX_ODB)] || ![file exists $::env(CELL_MIX_ODB)]} {
  puts "cell mix: no database given in CELL_MIX_ODB"
  puts "CELL MIX FAIL"
  exit 1
}
read_db $::env(CELL_MIX_ODB)
set block [ord::get_db_block]
puts "cell mix: reading $::env(CELL_MIX_ODB)"

# Count each class by master name
set classes {hold ^HB buffer ^BUF inverter ^INV fill ^(FILLER|DECAP) tap ^TAPCELL}
set counts {}
set areas {}
foreach {class pattern} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
dict set counts logic 0
dict set areas logic 0.0
dict set counts macro 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  set found logic
  foreach {class pattern} $classes {
    if {[regexp $pattern $name]} {
      set found $class
      break
    }
  }
  dict incr counts $found
  dict set areas $found [expr {[dict get $areas $found] + $area}]
}

# Report clock buffers apart from the other buffers
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr clock_buffers
    }
  }
}

foreach class {logic buffer inverter hold fill tap} {
  puts [format "cell mix: %-8s %7d cells %10.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "cell mix: clock buffers %d (among the buffers), macros %d" $clock_buffers [dict get $counts macro]]
set placed 0
set placed_area 0.0
foreach class {logic buffer inverter hold} {
  incr placed [dict get $counts $class]
  set placed_area [expr {$placed_area + [dict get $areas $class]}]
}
puts [format "cell mix: standard cells without fill and taps %d, %.1f um2" $placed $placed_area]
puts "CELL MIX DONE"
