# Sumcheck tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 893 [get_ports clk]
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

# Test inputs
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en and scan_mode low at sign-off only. The flow leaves them free so that the shift
  # paths get hold repair and the reset bypass is sized.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Every tile port is registered inside. An output must leave the tile by 893 - 500 - 27 = 366 ps,
# and an input is taken to arrive at 450 ps, which leaves 416 ps to its register. The 84 ps between
# the two covers the channel wire and the clock skew between neighbouring tiles.
set outside [at_mean_arrival clk]

# Operand link
set_input_delay {*}$outside -max 450 [get_ports {opnd_in_valid opnd_in_data opnd_in_kind opnd_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {opnd_in_valid opnd_in_data opnd_in_kind opnd_out_ready}]
set_output_delay {*}$outside -max 500 [get_ports {opnd_in_ready opnd_out_valid opnd_out_data opnd_out_kind}]
set_output_delay {*}$outside -min 0 [get_ports {opnd_in_ready opnd_out_valid opnd_out_data opnd_out_kind}]

# Digest feedthrough
set_input_delay {*}$outside -max 450 [get_ports {digest_in_data digest_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {digest_in_data digest_in_valid}]
set_output_delay {*}$outside -max 500 [get_ports {digest_out_data digest_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {digest_out_data digest_out_valid}]

# Reset, synchronous to clk at the tile
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in}]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
