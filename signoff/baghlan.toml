# -----------------------------------------------------------------------------
# baghlan.toml : sign-off configuration of the 117.5 MHz grade
# -----------------------------------------------------------------------------
include = ["signoff/baghlan.limits.toml", "signoff/baghlan.common.toml"]
design  = "design.json"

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
vars = { PERIOD = "8.51", CROSSING_BOUND = "8.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { PERIOD = "8.51", CROSSING_BOUND = "8.5" }

# Power
# The peak workload counts every SRAM at one access per cycle: the kit's typical
# figures (91.42 uW/MHz for the single-port macro, 47.61 uW/MHz per port of the
# two-port macro, both ports busy) at 117.5 MHz are added to each instance.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.74
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 11.19
