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

# The held words of the bus: the command crossing's copy of the command, and array_control's
# operation, round and tile ranks
set held_word_registers [get_cells {
  u_command_crossing.point*
  u_command_crossing.challenge*
  u_command_crossing.local_vars*
  u_command_crossing.tile_vars*
  u_array_control.op_load*
  u_array_control.op_eval*
  u_array_control.rank*
}]
for {set bit 0} {$bit < 4} {incr bit} {
  set held_word_registers [concat $held_word_registers [get_cells "u_array_control.round\[$bit\]*"]]
}

# Setup over two core cycles from the held words to the tiles' operand inputs, and the hold check
# kept at the launch edge. The words change only while the array is idle, at the start of a
# command or at its end, and never in the cycle before a tile takes a bus beat, so a beat is
# taken at the earliest at the second clock edge after they changed (Shandur-SC sumcheck prover
# array, Operand bus multicycle path). make operand-bus-proof proves it for all time, given that
# a tile gives no result before it has taken the configuration beat of its pass, and make
# operand-bus-check asserts both at every beat and result of the bench's runs.
if {[get_property [lindex $operand_bus_pins 0] is_hierarchical]} {
  set_multicycle_path -setup 2 -from $held_word_registers -through $operand_bus_pins
  set_multicycle_path -hold 1 -from $held_word_registers -through $operand_bus_pins
} else {
  set_multicycle_path -setup 2 -from $held_word_registers -to $operand_bus_pins
  set_multicycle_path -hold 1 -from $held_word_registers -to $operand_bus_pins
}
