# -----------------------------------------------------------------------------
# core_clock.sdc : core clock and chip reset
# -----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

# Chip reset
# rst_n is asynchronous to every clock and reaches only the reset
# synchronizers in mission mode. Its release is bounded like the clock
# crossings and its hold check dropped.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
