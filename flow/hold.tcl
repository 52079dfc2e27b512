# -----------------------------------------------------------------------------
# hold.tcl : hold repair at one corner in one mode
# -----------------------------------------------------------------------------
# Each corner is repaired in a session of its own, because with two corners
# loaded the divided clock takes the slow latency at the fast corner too, and
# repair then pads the depth bus paths for hold misses that do not exist.
source flow/common.tcl
set corner $::env(FLOW_CORNER)
if {$corner eq "fast"} {
  set liberty_files $fast_liberty_files
}
load_stage $::env(FLOW_FROM)
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

puts "hold: $corner corner, $sdc_file"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $build_dir/$::env(FLOW_TO)
