# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock tap and setup repair
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 7_stitched.odb

# Supply nets
# Placement marks the net of every port dont_touch, the supplies too, which
# would stop repair from resizing a cell.
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}

# Clock trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

source flow/latency.tcl
report_latencies tree

# SRAM clock tap
# The SRAM inputs need about 1.0 ns of hold at the slow corner, so their clock
# pins are clocked 0.7 ns ahead of the core registers' mean. The tree builder
# puts the SRAMs on a macro tree that comes out earlier still, so buffers are
# added ahead of each SRAM's clock pins until it lies near that target.
set sram_lead 0.7
set target [expr {[mean [dict get [register_latencies] clk]] - $sram_lead}]
set taps 0
set leaf_nets [lsort -unique [lmap pin [sram_clock_pins] {get_full_name [get_nets -of_objects $pin]}]]
foreach leaf $leaf_nets {
  set pins [get_pins -of_objects [get_nets $leaf] -filter "lib_pin_name =~ *CLK && direction == input"]
  set pins [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] *.u_macro/*]
  set net $leaf
  for {set stage 0} {$stage < 12} {incr stage} {
    set arrival [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    if {$arrival > $target - 0.08} {
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $pins] \
      -buffer_name sram_tap_$taps -net_name sram_clock_$taps
    set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    incr taps
    estimate_parasitics -placement
  }
}
puts [format "cts: SRAM tap target %.3f ns, %d buffers added" $target $taps]
detailed_placement
estimate_parasitics -placement
report_latencies tap

# Timing repair
# The test controls are free while slew and fanout are repaired, as in
# placement, and set again for the timing repair of mission mode.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 10
detailed_placement

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_latencies final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build_dir/8_cts.odb
