# -----------------------------------------------------------------------------
# spi.sdc : SPI clock, SPI ports and register handshake
# -----------------------------------------------------------------------------

create_clock -name sck -period 50.0 [get_ports sck]

# SPI ports
# Mode 0: the host launches MOSI and samples MISO on rising sck.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock sck -max 22.0 $spi_inputs
set_input_delay  -clock sck -min 0.0  $spi_inputs
set_output_delay -clock sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock sck -min 0.0  [get_ports spi_miso]

# Register handshake
# sck and clk are asynchronous. The write and read toggles cross into
# two-flop synchronizers, and the held address and data are read only after
# their toggle has crossed; the response toggle and the read data go back the
# same way. Each path is bounded to the grade's crossing bound (one core
# period at most) without latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck]
set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]
