# -----------------------------------------------------------------------------
# speed_grade.tcl : final database timed at a shorter clk period
# -----------------------------------------------------------------------------
source flow/common.tcl
set ::clock_tree_built 1
load_stage 13_final.odb
read_spef $::env(SPEED_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "speed_grade: FAIL, no annotation report for $::env(SPEED_SPEF)"
  exit 1
}
report_worst_slack -max -digits 3
report_tns -digits 3
puts "speed_grade: clk period [get_property [get_clocks clk] period] ns,\
  dclk_div [get_property [get_clocks dclk_div] period] ns, $unannotated drivers without a wire"

# Endpoints below the margin by unit
# A unit is the instance under the core that holds the endpoint, one level
# further inside the matcher.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_core\.u_matcher\.u_[a-z0-9_]+)} $name match unit]} {
    return $unit
  }
  if {[regexp {^(u_core\.u_matcher\.g_lane)} $name match unit]} {
    return $unit
  }
  if {[regexp {^(u_core\.u_[a-z0-9_]+)} $name match unit]} {
    return $unit
  }
  return [lindex [split $name /] 0]
}

set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $::env(SPEED_MARGIN)]
# The paths are read into plain values first, because a report_checks call
# invalidates the path objects that find_timing_paths returned.
set units [dict create]
foreach path $failing {
  set end [get_property $path endpoint]
  set unit [unit_of $end]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name $end]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
}
puts "\nspeed_grade: [llength $failing] setup endpoints below $::env(SPEED_MARGIN) ns"
puts [format "%-40s %-6s %-8s %s" unit count slack "worst path"]
dict for {unit entry} $units {
  lassign $entry count slack start end
  puts [format "%-40s %-6d %-8.3f %s -> %s" $unit $count $slack $start $end]
}

# Worst path of each unit
dict for {unit entry} $units {
  puts "\nWorst path ending in $unit"
  report_checks -path_delay max -to [get_pins [lindex $entry 3]] -fields {slew cap fanout} -digits 3
}
