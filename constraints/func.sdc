# -----------------------------------------------------------------------------
# func.sdc : mission mode constraints
# -----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.sdc

# Test controls
# test_mode is static and low in mission mode, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clock multiplexers
# With test_mode low the multiplexers pass pclk, sck, the divided clock and
# the divider's early clk tap. The timer keeps the clk input of a multiplexer
# live under a constant select, so that arc is disabled to leave one clock
# path on each domain.
set_disable_timing -from A1 -to X [get_cells {u_core.u_pclk_mux.u_cell u_core.u_sck_mux.u_cell
  u_core.u_clock_divider.u_test_mux.u_cell u_core.u_clock_divider.u_clock_select.u_cell}]

source $constraints_dir/core_clock.sdc
source $constraints_dir/pixel_bus.sdc
source $constraints_dir/spi.sdc
source $constraints_dir/depth_bus.sdc
source $constraints_dir/environment.sdc
