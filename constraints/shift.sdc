# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]
set core_period 50.0

# Test controls
# test_mode is static and high, so clk clocks every domain through the clock
# multiplexers and the divider is bypassed. pclk and sck then reach no
# register and are held low. scan_en stays free and is timed as a port.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {pclk sck}]

# Reset
# rst_n reaches every register directly in test mode and is held inactive
# while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# SPI ports
# The tester holds spi_cs_n and spi_mosi low while shifting, so spi_cs_n
# clears no SPI register.
set_case_analysis 0 [get_ports {spi_cs_n spi_mosi}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Divider clock
# With test_mode high the divider's clock multiplexer passes clk from the
# tree. Its other input is the early tap of clk, which the timer keeps live
# under the constant select, so that arc is disabled.
set_disable_timing -from A0 -to X [get_cells u_core.u_clock_divider.u_clock_select.u_cell]

# Scan ports
# Scan-in on pix_data, scan-out on dep_data, both against clk.
set scan_inputs [get_ports {pix_valid pix_data[*] scan_en}]
set scan_outputs [get_ports {dep_valid dep_data[*]}]
set_input_delay  -clock clk -max 20.0 $scan_inputs
set_input_delay  -clock clk -min 0.0  $scan_inputs
set_output_delay -clock clk -max 20.0 $scan_outputs
set_output_delay -clock clk -min 0.0  $scan_outputs

# Forwarded clock
# In test mode the dclk port forwards clk itself.
create_generated_clock -name dclk -source [get_ports clk] -divide_by 1 [get_ports dclk]

source $constraints_dir/environment.sdc
