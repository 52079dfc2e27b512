# -----------------------------------------------------------------------------
# pixel_bus.sdc : pixel clock, pixel bus and pixel FIFO
# -----------------------------------------------------------------------------

create_clock -name pclk -period 10.0 [get_ports pclk]

# Pixel bus
# Pad budgets count from the clock pin, so the delays name the clock alone,
# with no reference pin.
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay -clock pclk -max 4.0 $pixel_inputs
set_input_delay -clock pclk -min 1.0 $pixel_inputs

# Pixel FIFO
# pclk and clk are asynchronous. Every path between them is a FIFO crossing
# (Gray pointers into two-flop synchronizers, FIFO words read only after the
# write pointer has crossed) or the soft reset request and acknowledge, each
# into a synchronizer. Each is bounded to the grade's crossing bound (one
# core period at most) without latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
