# -----------------------------------------------------------------------------
# baghlan.common.toml : sign-off settings shared by both speed grades
# -----------------------------------------------------------------------------
# Files
[files]
synth = "${flow}/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v"
odb   = "${flow}/${layout}.odb"
gds   = "${flow}/baghlan_chip.gds"

# Observed bench
# The observers are bound inside the macros' ports and the BIST clock gate,
# so they run as a bench of their own, which counts for coverage and mutants
# but not at a release.
[[extra_bench]]
top      = "baghlan_tb"
files    = ["tb/baghlan_tb.sv", "tb/bist_observers.sv"]
plusargs = ["+test=bist +observe", "+test=offsets +observe", "+test=workload +observe"]

# Frame end behind a paused next frame
# The design's own bench holds twelve runs, the most that sign-off takes, so
# run frame_end is a bench of its own. Coverage and mutants run it on the RTL
# at the grade's clk period. Bench and gatesim do not run it, and
# `make gatesim-frame-end` runs it on both netlists in their place.
[[extra_bench]]
top      = "baghlan_tb"
files    = ["tb/baghlan_tb.sv"]
plusargs = ["+test=frame_end"]

# Exact score ties
# The tie frames have a testbench of their own, since the chip testbench is
# locked. Coverage and mutants run it on the RTL. Bench and gatesim do not.
[[extra_bench]]
top      = "ties_tb"
files    = ["tb/ties_tb.sv"]
plusargs = ["+test=ties"]

# Corners
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Pins held to the SDC's limits
[[timing.macro_pin]]
name   = ["u_pad_dep_data_*.u_cell/pad", "u_pad_dep_valid.u_cell/pad", "u_pad_dclk.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the output pads' Liberty capacitance limits lie below the 10 pF board load of the specification, which their tables cover"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_input.read_binary[3]", "u_core.u_pixel_input.read_gray", "u_core.u_pixel_input.write_binary[3]", "u_core.u_pixel_input.write_gray", "u_core.u_reset_control.acknowledge", "u_core.u_reset_control.request", "u_core.u_spi_target.read_toggle", "u_core.u_spi_target.response_toggle", "u_core.u_spi_target.write_toggle"]
reason = "Gray pointers of the pixel FIFO (the top binary bit equals the top Gray bit and synthesis merges them), the soft reset handshake and the SPI request and response toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the chip reset reaches only the reset synchronizers of the four domains"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel_input.storage"]
to     = ["u_core.u_pixel_input.pos_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.write_address", "u_core.u_spi_target.write_data"]
reason = "held SPI write, taken by the core after the synchronized write toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.read_address"]
to     = ["u_core.u_spi_target.read_hold"]
reason = "held SPI read address, taken by the core after the synchronized read toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.read_hold"]
to     = ["u_core.u_spi_target.shift", "u_core.u_spi_target.spi_miso"]
reason = "held read data, loaded into the sck shift register only after the synchronized response toggle changes, eight turnaround bits after the request"

# Scan added by the back end
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement; in mission mode scan_en and test_mode are low"

# Decks
# The deck's extra rule set runs on one core and had not finished after an
# hour on this 3 mm die. Above 10,000 cells a release leaves it out, and so
# does every run here; the run prints that it was left out.
[decks]
extra_rules = false
