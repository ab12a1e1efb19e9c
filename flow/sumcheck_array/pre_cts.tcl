# Array clock tree preparation

# Settings of the clock spines, shared with post_cts.tcl, which the flow sources in the same
# session. The flow sources both files inside a procedure, hence the global names.
# Digest port registers, found by these name prefixes, one for each flank
set ::flank_prefixes {u_digest_in. u_digest_out.}
# Leaf buffers in each flank, a power of two so that the branches pair up as mirror images.
# Sixteen BUFx4 leaves made the branch about 100 ps slower than the register tree; four BUFx12f
# leaves, each with about 64 registers over a quarter of the flank, take two levels off.
# BUFx12f leaves left the registers over 60 ps of clock slew at SS, about 53 ps at TT.
set ::flank_leaves 4
set ::flank_leaf_buffer BUFx16f_ASAP7_75t_L
# Buffer of the spines and their delay chains
set ::spine_buffer BUFx12f_ASAP7_75t_L
# Clock the SRAMs this many ps ahead of their registers at the fast corner, which covers the
# fakeram's 50 ps hold at every corner without buffer chains
set ::sram_clock_early 55

# Stitch the top's scan chains on the placed flops, so that the tree and the repair after it
# see them. This runs before any clock pin is taken off the tree, because the stitching finds
# each flop's clock by tracing its clock pin to a port.
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Buffer the new chain wires. The hops between the scan pins at the middle of the south edge and
# the ends of the chains run up to about 450 um, which a port buffer alone drives far too slowly
# for timing repair to mend.
# Free scan_mode for this repair. The flow holds it low, so that repair_design would skip its
# net from the port to the eight tiles and the reset bypasses, which reached 0.83 ns routed.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_connect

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

# Take the digest port registers off the tree too. They stand in the flanks at the far ends of
# the tile row, where the register tree reached them about 80 ps after the other registers, and
# post_cts.tcl gives them a branch of their own timed to the registers' mean.
# Return the flank of a digest port register, by the index of its name prefix, or -1
proc flank_side {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set side 0
  foreach prefix $::flank_prefixes {
    if {[string first $prefix $name] == 0} {
      return $side
    }
    incr side
  }
  return -1
}

set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[flank_side $inst] < 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  $clock_pin disconnect
  incr taken
}
if {!$taken} {
  utl::error FLW 943 "No digest port register matches $::flank_prefixes."
}
puts "Clock tree: took $taken digest port registers off the tree"
