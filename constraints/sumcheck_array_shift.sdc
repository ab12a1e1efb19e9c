# Sumcheck array, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10% each way, since their only view is typical.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift mode
# Hold scan_mode high, which takes the core reset straight from rst_n. scan_en stays free and is
# timed as a port below, since it falls before every capture pulse and rises after it.
set_case_analysis 1 [get_ports scan_mode]

# Each port keeps 3 ns of the 10 ns shift period outside the die. The tiles budget 4 ns at their
# own pins, which leaves 1 ns for the top's wiring.
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# Scan chains
# The stitching gives the clocks their chains in order of size, so the top's last three chains,
# 152 to 154, run on hclk and their ports count from hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 152} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $clk_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $clk_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$bus_outside -max 3000 [get_ports {scan_in[152] scan_in[153] scan_in[154]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[152] scan_in[153] scan_in[154]}]
set_output_delay {*}$bus_outside -max 3000 [get_ports {scan_out[152] scan_out[153] scan_out[154]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[152] scan_out[153] scan_out[154]}]

# Scan enable, driven by the tester
# It must hold until 200 ps after the clock reaches the registers, the figure to which the flow
# repairs its hold. Its paths into hclk's chains are bounded at the end of this file.
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 200 [get_ports scan_en]

# Core reset, driven by the tester
set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Stream and digest ports
set_input_delay {*}$core_outside -max 3000 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready digest_in_data digest_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready digest_in_data digest_in_valid}]
set_output_delay {*}$core_outside -max 3000 [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast digest_out_data digest_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast digest_out_data digest_out_valid}]

# AHB-Lite ports
set_input_delay {*}$bus_outside -max 3000 [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]
set_input_delay {*}$bus_outside -min 0 [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]
set_output_delay {*}$bus_outside -max 3000 [get_ports {hreadyout hresp hrdata}]
set_output_delay {*}$bus_outside -min 0 [get_ports {hreadyout hresp hrdata}]

# Clock crossings
# Chains never cross between clk and hclk. Keep the functional bound on the crossings from clk to hclk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 893
# Skip the hold check from clk to hclk, since the two tester clocks are not aligned.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Keep the functional bound on the crossings from hclk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 893
# Skip the hold check from hclk to clk, since the two tester clocks are not aligned.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets across the clocks
# In this mode the reset bypass carries both resets across, and their 3 ns port delay counts from
# the mean register arrival, about 500 ps into the tree, so the crossing bounds above leave them
# no time.
# Bound hresetn into clk at half the shift period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] 5000
# Bound rst_n into hclk at half the shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk] 5000

# Scan enable into hclk
# scan_en counts from clk, as rst_n does, so the crossing bound above would leave it no time into
# the top's hclk chains. Bound it at half the shift period.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk] 5000
