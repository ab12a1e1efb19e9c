# Array flow constraints

# Functional constraints
source $::env(PROJECT_ROOT)/constraints/sumcheck_array_func.sdc

# Leave scan_en's setup paths out of the flow's repair. The flow leaves scan_en free only so that
# shift paths get hold repair. Sign-off holds it constant in func and capture mode and times it at
# 10 ns in shift mode, while at the core period its paths into the tiles and the register port
# read down to -38 ps at global route and took repair passes from real paths.
set_false_path -setup -from [get_ports scan_en]

# Register constraints, once the scan swap has replaced the flops. Read earlier, they would name
# flops that the swap destroys, and the stage's written constraints would lose their objects.
if {[get_cells -quiet -filter "ref_name =~ SDF*" {u_array_control.bus_index*}] ne ""} {
  # Operand bus multicycle path
  source $::env(PROJECT_ROOT)/constraints/sumcheck_array_func_multicycle.sdc

  # Tile boundary hold margin
  # The tile's view drives its outputs into a lumped load, and reads their early arrival up to
  # 6.6 ps later than flat timing, where the output buffers drive the top's wires (doc/plan.rst,
  # Tile views). The registers that capture tile outputs take that much more hold uncertainty.
  set_clock_uncertainty -hold 16 [get_pins {u_bank_ctrl_*.capture_*/CLK u_digest_out.*/CLK}]
}
