# Array clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the tile and SRAM clock pins off the tree. The tree builder would put both on one macro
# tree, so post_cts.tcl gives each its own balanced spine once the register tree is built.
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(ARRAY_TILE_MASTER) || $master eq $::env(ARRAY_SRAM_MASTER)} {
    [$inst findITerm clk] disconnect
    incr taken
  }
}
puts "Clock tree: took $taken macro clock pins off the tree"
