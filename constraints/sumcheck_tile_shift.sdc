# Sumcheck tile, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Shift mode
# Hold scan_mode high, which takes the internal reset straight from rst_n. scan_en stays free and
# is timed as a port below, since it falls before every capture pulse and rises after it.
set_case_analysis 1 [get_ports scan_mode]

# The tester's 100 MHz shift clock leaves 4 ns to each side of a port. The top spends up to 1 ns
# of that on its own wiring and keeps 3 ns at its pins.
set outside [at_mean_arrival clk]

# Scan chains and enable
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Reset, driven by the tester
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Operand link
set_input_delay {*}$outside -max 4000 [get_ports {opnd_in_valid opnd_in_data opnd_in_kind opnd_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {opnd_in_valid opnd_in_data opnd_in_kind opnd_out_ready}]
set_output_delay {*}$outside -max 4000 [get_ports {opnd_in_ready opnd_out_valid opnd_out_data opnd_out_kind}]
set_output_delay {*}$outside -min 0 [get_ports {opnd_in_ready opnd_out_valid opnd_out_data opnd_out_kind}]

# Digest feedthrough
set_input_delay {*}$outside -max 4000 [get_ports {digest_in_data digest_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {digest_in_data digest_in_valid}]
set_output_delay {*}$outside -max 4000 [get_ports {digest_out_data digest_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {digest_out_data digest_out_valid}]
