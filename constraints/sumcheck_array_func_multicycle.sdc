# Sumcheck array, functional mode: multicycle path of the operand bus
#
# Read after sumcheck_array_func.sdc at sign-off, by the flat timing check and by every stage of
# the array's flow (flow/sumcheck_array/flow.sdc).
#
# array_control's bus_index selects the configuration or point beat that every bank controller
# offers its tile while the tile still needs bus beats. A bank controller raises opnd_in_valid for
# a bus beat only from a register that compares its beat count with bus_index, so the beat is
# offered one cycle after bus_index takes its value, and taken at the earliest at the second
# clock edge after bus_index changed (Shandur-SC sumcheck prover array, Operand bus multicycle
# path). make operand-bus-proof proves it for all time, and make operand-bus-check asserts it at
# every beat of the bench's runs.

# Operand inputs of the tiles that the bus reaches. Bit 31 of each 32-bit value is not read by
# the tile and has no timing check there.
set operand_bus_pins [get_pins {u_tile_*/opnd_in_kind*}]
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit % 32 != 31} {
    set operand_bus_pins [concat $operand_bus_pins [get_pins "u_tile_*/opnd_in_data\[$bit\]"]]
  }
}

# Setup over two core cycles from bus_index to the tiles' operand inputs, and the hold check kept
# at the launch edge. At sign-off the tiles are blocks and these pins are their endpoints; in the
# flat timing check the tiles are netlists, and the paths run through these pins to the tiles'
# input registers.
set bus_index_registers [get_cells {u_array_control.bus_index*}]
if {[get_property [lindex $operand_bus_pins 0] is_hierarchical]} {
  set_multicycle_path -setup 2 -from $bus_index_registers -through $operand_bus_pins
  set_multicycle_path -hold 1 -from $bus_index_registers -through $operand_bus_pins
} else {
  set_multicycle_path -setup 2 -from $bus_index_registers -to $operand_bus_pins
  set_multicycle_path -hold 1 -from $bus_index_registers -to $operand_bus_pins
}
