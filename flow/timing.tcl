# -----------------------------------------------------------------------------
# timing.tcl : placed timing at the slow corner
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 6_placed.odb
estimate_parasitics -placement

# Summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end

# Worst paths by start and end, with logic depth and the unit of each end.
# A unit is the instance under the core that holds the pin (u_core.u_matcher),
# and the depth counts every cell on the path, buffers included.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_core(\.u_[a-z0-9_]+)?)} $name match unit]} {
    return $unit
  }
  return [lindex [split $name /] 0]
}

puts "\nWorst setup paths"
puts [format "%-8s %-6s %-26s %-26s %s" slack depth "start unit" "end unit" "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      set cell [string range $name 0 [expr {$slash - 1}]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%-8.3f %-6d %-26s %-26s %s -> %s" [get_property $path slack] [expr {[llength $cells] - 1}] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# Register fanout
# Loads that each register reaches through buffers and inverters, for the
# registers that drive the most, with the worst slack of their paths.
proc buffered_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr count [buffered_loads [[lindex [lmap term [[$iterm getInst] getITerms] \
        {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}] 0] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

set fanouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  lappend fanouts [list [buffered_loads [$q getNet]] [$inst getName]]
}
puts "\nRegisters with the most loads"
puts [format "%-6s %-8s %s" loads slack register]
foreach entry [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 14] {
  lassign $entry loads name
  set pin [get_pins -quiet "$name/Q"]
  set slack [expr {[llength $pin] ? [get_property $pin slack_max] : "-"}]
  puts [format "%-6d %-8s %s" $loads [expr {[string is double $slack] ? [format %.3f $slack] : $slack}] $name]
}
