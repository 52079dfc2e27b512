# -----------------------------------------------------------------------------
# baghlan_125.toml : sign-off configuration of the 125 MHz grade
# -----------------------------------------------------------------------------
include = ["signoff/baghlan_125.limits.toml", "signoff/baghlan.common.toml"]
design  = "design_125.json"

# The layout that is judged: the flow's build folder and the stage's database
# (13_final at sign-off)
[vars]
flow   = "build/flow"
layout = "13_final"

# Modes
# The clk period and the bound on asynchronous crossings of the grade
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PERIOD = "8.0", CROSSING_BOUND = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { PERIOD = "8.0", CROSSING_BOUND = "8.0" }

# Power
# The peak workload counts every SRAM at one access per cycle: the kit's typical
# figures (91.42 uW/MHz for the single-port macro, 47.61 uW/MHz per port of the
# two-port macro, both ports busy) at 125 MHz are added to each instance.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 11.43
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 11.90
