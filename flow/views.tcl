# -----------------------------------------------------------------------------
# views.tcl : hand-off views of the final layout
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 13_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir

write_verilog $views_dir/baghlan_chip.v
write_abstract_lef $views_dir/baghlan_chip.lef
write_sdc -no_timestamp $views_dir/baghlan_chip.sdc

# Parasitics and timing model, slow corner
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/baghlan_chip.spef
write_timing_model $views_dir/baghlan_chip_slow_1p08V_125C.lib
