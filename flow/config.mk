# -----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings of the chip
# -----------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = baghlan_chip
export DESIGN_NICKNAME = baghlan
export PLATFORM        = ihp-sg13g2
# LANES keeps the RTL's default unless it is given on the command line
ifdef LANES
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# Kit views
SRAM_2P_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_2P_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(SRAM_2P_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SRAMs and pad cells come in as black boxes (flow.mk writes them), because
# the kit's SRAM models need files that synthesis does not read, Yosys drops
# the bus pins of a macro taken from Liberty, and the RTL names the pad
# cells' supply pins, which only the kit's own pad models have.
KIT_STUBS ?= $(PROJECT_ROOT)/build/flow/kit_stubs.v
export VERILOG_FILES          = $(RTL_FILES) $(KIT_STUBS)
export SYNTH_BLACKBOXES       = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_macros.tcl

# Synthesis
# SystemVerilog read by Yosys's built-in slang frontend
export SYNTH_HDL_FRONTEND = slang
# Flat, for optimisation across unit boundaries (the BIST collars stay apart)
export SYNTH_HIERARCHICAL = 0
# ABC's area script maps for delay here, and the default one gave slower logic
export ABC_AREA = 1
# ABC maps against the slow corner, where the period is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
# The core clock period of the 125 MHz grade, for which the layout is built
export ABC_CLOCK_PERIOD_IN_PS = 8000
# Otherwise ABC uses input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*
# ABC's buffers, half of all cells, are removed at the floorplan, so that
# repair buffers the placed netlist instead
