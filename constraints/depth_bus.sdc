# -----------------------------------------------------------------------------
# depth_bus.sdc : divided clock, forwarded clock and depth bus
# -----------------------------------------------------------------------------

# Divided clock
# Defined on the buffer after the divider and its test multiplexer, because a
# generated clock on the divider's own output stops the clock tree builder.
create_generated_clock -name dclk_div -source [get_ports clk] -divide_by 2 \
  [get_pins u_core.u_clock_divider.u_dclk_buf/X]

# Forwarded clock
create_generated_clock -name dclk -source [get_pins u_core.u_clock_divider.u_dclk_buf/X] \
  -divide_by 1 [get_ports dclk]

# Depth bus
# The host samples on rising dclk, so the budget counts from the dclk pin and
# the delays name the clock alone, with no reference pin.
set depth_outputs [get_ports {dep_valid dep_data[*]}]
set_output_delay -clock dclk -max 7.5 $depth_outputs
set_output_delay -clock dclk -min 0.0 $depth_outputs
