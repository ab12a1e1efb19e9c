# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "The design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Tie every scan input low until the chains are stitched
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_tie_net [odb::dbNet_create $block scan_in_tie_low]
[$scan_tie findITerm $tie_port] connect $scan_tie_net

# Swap each DFFHQN for the SDFH of the same drive and flavour. The two masters differ in their
# terminals, so the scan flop is created beside the old one and takes over its name and nets.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No scan flop SDFHx${drive}_$suffix for [$flop getName]."
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}

# Report flops that have no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::warn FLW 903 "[$inst getName] ([$master getName]) is not a scan flop."
    incr plain
  }
}
utl::info FLW 904 "Scan swap: $swapped flops now scan flops, $plain without a scan twin."
