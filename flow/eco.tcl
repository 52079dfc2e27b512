# -----------------------------------------------------------------------------
# eco.tcl : repair on sign-off's extracted parasitics
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage $::env(FLOW_FROM)
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Sign-off parasitics
# The routed nets carry the parasitics that sign-off extracted from this
# database. Nets that the repair adds or changes are estimated from their
# global routes.
read_spef $::env(FLOW_SPEF)
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Snapshot
set block [ord::get_db_block]

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

set places_before [cell_places $block]
set pins_before [net_pins $block]

# Repair
# Slew and capacitance are repaired with the test controls free, as in every
# earlier stage, and setup with mission mode set.
remove_fillers
global_route -start_incremental
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 0.10 -max_passes 10
detailed_placement

# Touched nets
# A net loses its detailed wires where its pins changed or one of its cells
# was added, moved or resized, so that the router connects it afresh.
set places_after [cell_places $block]
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
    continue
  }
  foreach pin $pins {
    set cell [lindex $pin 0]
    if {![dict exists $places_before $cell] || [dict get $places_before $cell] ne [dict get $places_after $cell]} {
      dict set touched $name 1
      break
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $build_dir/12_eco_congestion.rpt

# Routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
set route_options [list -output_drc $build_dir/12_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  check_antennas
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
check_placement -verbose

write_db $build_dir/$::env(FLOW_TO)
