# Sumcheck array, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 893 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 2000 [get_ports hclk]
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

# Test inputs
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en and scan_mode low at sign-off only. The flow leaves scan_en free so that the shift
  # paths get hold repair, and times it at the core period, which is stricter than it needs.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  # Hold scan_mode low in the flow as well. Its reset bypass only switches under the 10 ns shift
  # clock, and timed at the core period it sets hresetn and rst_n paths that cannot occur in use.
  set_case_analysis 0 [get_ports scan_mode]
}

set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# AXI4-Stream load
set_input_delay {*}$core_outside -max 447 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 447 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# AXI4-Stream unload
set_input_delay {*}$core_outside -max 447 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 447 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]

# Digest feedthrough
set_input_delay {*}$core_outside -max 402 [get_ports {digest_in_data digest_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {digest_in_data digest_in_valid}]
set_output_delay {*}$core_outside -max 402 [get_ports {digest_out_data digest_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {digest_out_data digest_out_valid}]

# Scan. The tester drives and reads the scan ports in shift mode, and in this mode they carry
# nothing, so they take 100 ps outside the die. That leaves the chains' hops between the pins at
# the middle of the south edge and the first and last flops of each chain, up to about 450 um,
# time to be buffered at the core period.
set_input_delay {*}$core_outside -max 100 [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in}]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# AHB-Lite subordinate, with hresetn synchronous to hclk
set_input_delay {*}$bus_outside -max 800 [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]
set_input_delay {*}$bus_outside -min 0 [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]
set_output_delay {*}$bus_outside -max 800 [get_ports {hreadyout hresp hrdata}]
set_output_delay {*}$bus_outside -min 0 [get_ports {hreadyout hresp hrdata}]

# Core reset
# rst_n is asynchronous and enters through a two-stage synchronizer in each clock domain. Bound its
# spread to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 893
# Skip the hold check of the asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The command crossing holds its data until the acknowledge returns, behind two-stage synchronizers.
# Bound each path to one core period so that the held data settle before the request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 893
# Skip the hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound the return path in the same way.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 893
# Skip the hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bound hresetn into clk, where it only reaches a two-stage synchronizer, at its 800 ps port budget
# plus one core period. The bound above counts from the port's delay, so it left no time in the die.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] 1693
