# -----------------------------------------------------------------------------
# global_route.tcl : global routing, antenna repair and fill cells
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 9_hold.odb
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}
set ::clock_tree_built 1
read_sdc $sdc_file

# SRAM input diodes
# They go in ahead of the repairs below, which then see their load and the
# cells that legalising them moved.
source flow/sram_diodes.tcl
detailed_placement

# Global routing
pin_access
global_route -congestion_report_file $build_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on routed wires
# Routes longer than placement assumed leave weak drivers on long nets, so
# slew, setup and slow-corner hold are repaired again on the global routes.
set test_controls [get_ports {test_mode scan_en}]
global_route -start_incremental
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
detailed_placement

global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -max_passes 10
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion

# Final global route
# Incremental passes after repair reroute only the nets that repair touched,
# around the others' routes. With the trunk tree such a pass ended with
# overflow (GRT-0115, cells not located), and the detailed router then
# refused the guides that it had written (DRT-0352), although a full route of
# the same placement had no overflow. The guides are therefore written by
# one full route of the repaired placement, which must end without overflow.
global_route -congestion_report_file $build_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas

# Fill cells
# Plain fill only, because the kit's decap cells break the Metal1 spacing
# rule beside some cells. They go in before detailed routing, so the router
# sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/10_global_route.odb
