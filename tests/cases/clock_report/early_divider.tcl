# -----------------------------------------------------------------------------
# early_divider.tcl : final database with the divider clocked at the clk pad
# -----------------------------------------------------------------------------
# The divider's clock pin is taken off its tap and joined to the net of the
# clk pad's output, so the dclk_div registers land before the clk
# registers' window (0.77 ns before it on the fifth layout).
read_db $::env(CLOCK_GOOD)
set block [ord::get_db_block]
set divider [$block findInst {u_core.u_clock_divider.dclk_high$_DFF_PN0_}]
set pad_output [[[$block findInst u_pad_clk.u_cell] findITerm p2c] getNet]
set clock_pin [$divider findITerm CLK]
$clock_pin disconnect
$clock_pin connect $pad_output
write_db $::env(CLOCK_BAD)
