# -----------------------------------------------------------------------------
# r2_eco.tcl : revision 2 ECO steps on release 1.1's database
# -----------------------------------------------------------------------------
source flow/common.tcl
set step   $::env(R2_STEP)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
if {$corner eq "fast"} {
  set liberty_files $fast_liberty_files
}
load_stage $::env(FLOW_FROM)
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] setDoNotTouch 0
}
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set work $::env(R2_WORK)

proc report_state {stage} {
  puts "r2: $stage"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Release cells
# Every cell of release 1.1 is locked during legalisation and kept from
# resizing, so that only revision 2's cells and repair buffers move.
proc release_cells {} {
  set names [dict create]
  set file [open $::work/release_cells.txt]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}

proc lock_release {release} {
  foreach inst [$::block getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release {release} {
  foreach inst [$::block getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc all_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# A net loses its detailed wires where its pins changed or one of its cells
# was added, moved or resized, so that the router connects it afresh.
proc remove_touched_wires {places_before pins_before} {
  set places_after [cell_places]
  set touched {}
  dict for {name pins} [all_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
      continue
    }
    foreach pin $pins {
      set cell [lindex $pin 0]
      if {[dict get $places_before $cell] ne [dict get $places_after $cell]} {
        lappend touched $name
        break
      }
    }
  }
  set removed 0
  foreach name $touched {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "r2: [llength $touched] nets touched, $removed wires removed"
  set file [open $::work/touched.txt a]
  puts $file "$::step $::corner [llength $touched]"
  close $file
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# Instances are found by their register names, as synthesis gave them.
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach inst [$::block getInsts] {
    if {[string first "${escaped}\$" [$inst getName]] == 0} {
      return $inst
    }
  }
  error "r2: no register $name"
}

proc output_net {name} {
  [[register $name] findITerm Q] getNet
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# A clock net's root: the first net up the tree that a cell other than a
# buffer, inverter or delay cell drives, and the parity of the inverters
# on the way
proc clock_root {net} {
  set parity 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master -> kind]} {
      return [list [$net getName] $parity]
    }
    if {$kind in {inv clkinv}} {
      set parity [expr {1 - $parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Loads on release nets
# A release net that gains loads past the Liberty fanout limit of 8 drives
# them through new buffers at their centre. Where the net has no load to
# spare for the buffers, its existing loads nearest to them move behind the
# buffers too.
proc split_loads {net new_loads} {
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch $new_loads $iterm] < 0} {
      lappend old_loads $iterm
    }
  }
  set old [llength $old_loads]
  set count [llength $new_loads]
  if {$old + $count <= 8} {
    return {}
  }
  for {set buffers 1} {$count + max(0, $old + $buffers - 8) > 8 * $buffers} {incr buffers} {}
  lassign [centroid $new_loads] cx cy
  set moved [lrange [lsort -integer -index 1 [lmap iterm $old_loads {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm [expr {abs($x - $cx) + abs($y - $cy)}]
  }]] 0 [expr {max(0, $old + $buffers - 8) - 1}]]
  set loads [concat $new_loads [lmap item $moved {lindex $item 0}]]
  set loads [lmap item [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [[$iterm getInst] getLocation] 0]
  }]] {lindex $item 0}]
  set size [expr {int(ceil([llength $loads] / double($buffers)))}]
  set added {}
  for {set index 0} {$index < $buffers} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] r2_split_[incr ::split_count]]
    set output [odb::dbNet_create $::block r2_split_net_$::split_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  puts [format "r2: %s gained %d loads beside %d, %d buffers, %d existing loads moved" \
    [$net getName] $count $old $buffers [llength $moved]]
  return $added
}

if {$step eq "edit"} {
  set out [open $work/release_cells.txt w]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      puts $out [$inst getName]
    }
  }
  close $out
  set release [release_cells]
  set touched_nets [dict create]
  remove_fillers
  global_route -start_incremental
  set places_before [cell_places]
  set pins_before [all_net_pins]

  # New registers
  # Synthesis of the patched RTL names them as below. The four top bits of
  # the SPI write data were unread in release 1.1, so synthesis removed them.
  # Each register takes its reset from a register of its own reset domain,
  # and its clock leaf, scan enable and place beside the logic that it
  # feeds: CONF_MIN sits at the winner, whose confidence it is compared with.
  set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set new_flops {}
  foreach {register port output bits reset_like place_like} {
    u_spi_target.write_data write_data u_spi_target.write_data {12 13 14 15}
    u_core.u_spi_target.write_data[11] u_core.u_spi_target.write_data[11]
    u_register_file.cfg_conf_min conf_min cfg_conf_min {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    u_core.u_register_file.cfg_offset[0] u_core.u_matcher.u_winner.pair_confidence[0]
  } {
    set reset [[[register $reset_like] findITerm RESET_B] getNet]
    set like [register $place_like]
    foreach bit $bits {
      set flop [odb::dbInst_create $block $flop_master "u_core.$register\\\[$bit\\\]\$_DFFE_PN0P_"]
      set net [odb::dbNet_create $block "u_core.$output\\\[$bit\\\]"]
      [$flop findITerm Q] connect $net
      [$flop findITerm RESET_B] connect $reset
      [$flop findITerm SCE] connect [[$like findITerm SCE] getNet]
      dict set ports $port\[$bit\] $net
      lappend new_flops [list $flop [[$like findITerm CLK] getNet] $like $port $bit]
    }
  }

  # Port bindings of the revision's logic
  dict set ports write_toggle_clk [output_net u_core.u_spi_target.u_write_sync.q]
  dict set ports write_toggle_seen [output_net u_core.u_spi_target.write_toggle_seen]
  dict set ports read_toggle_clk [output_net u_core.u_spi_target.u_read_sync.q]
  dict set ports read_toggle_seen [output_net u_core.u_spi_target.read_toggle_seen]
  dict set ports command_read [output_net u_core.u_spi_target.command_read]
  dict set ports pair_valid_bit [output_net u_core.u_matcher.u_winner.pair_disparity\[15\]]
  for {set bit 0} {$bit < 7} {incr bit} {
    dict set ports write_address\[$bit\] [output_net u_core.u_spi_target.write_address\[$bit\]]
    dict set ports read_address\[$bit\] [output_net u_core.u_spi_target.read_address\[$bit\]]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set ports bit_count\[$bit\] [output_net u_core.u_spi_target.bit_count\[$bit\]]
  }
  for {set bit 11} {$bit < 15} {incr bit} {
    dict set ports shift\[$bit\] [output_net u_core.u_spi_target.shift\[$bit\]]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit < 12} {
      dict set ports write_data\[$bit\] [output_net u_core.u_spi_target.write_data\[$bit\]]
    }
    dict set ports pair_confidence\[$bit\] [output_net u_core.u_matcher.u_winner.pair_confidence\[$bit\]]
  }

  # Outputs: the new registers' D inputs, the read capture registers' D
  # inputs (whose old nets become the logic's inputs) and the valid bit
  # into the depth output FIFO
  foreach item $new_flops {
    lassign $item flop clock like port bit
    set net [odb::dbNet_create $block r2_${port}_next_$bit]
    [$flop findITerm D] connect $net
    dict set ports ${port}_next\[$bit\] $net
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set pin [[register u_core.u_spi_target.read_hold\[$bit\]] findITerm D]
    dict set ports read_hold_old\[$bit\] [$pin getNet]
    set net [odb::dbNet_create $block r2_read_hold_next_$bit]
    $pin disconnect
    $pin connect $net
    dict set ports read_hold_next\[$bit\] $net
  }
  set valid [dict get $ports pair_valid_bit]
  set checked [odb::dbNet_create $block r2_pair_valid_checked]
  dict set ports pair_valid_checked $checked
  set moved 0
  foreach iterm [$valid getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    $iterm disconnect
    $iterm connect $checked
    incr moved
  }
  puts "r2: $moved loads of [$valid getName] moved behind the threshold"

  # Logic cells
  # Each line of the mapped logic is: cell master {pin port-or-node ...}.
  set nodes [dict create]
  set new_cells {}
  set file [open $work/r2_logic.cells]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master pins
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] r2_$name]
    foreach {pin signal} $pins {
      if {[dict exists $ports $signal]} {
        set net [dict get $ports $signal]
      } elseif {[dict exists $nodes $signal]} {
        set net [dict get $nodes $signal]
      } else {
        set net [odb::dbNet_create $block r2_node_$signal]
        dict set nodes $signal $net
      }
      [$cell findITerm $pin] connect $net
    }
    lappend new_cells $cell
  }
  close $file
  puts "r2: [llength $new_flops] registers and [llength $new_cells] logic cells added"

  # Clocks
  # Each new register takes a free sink of a leaf that the tree builder made
  # for its neighbour's clock, with no gate between them (the Liberty fanout
  # limit of 8 fills most leaves), nearest to that neighbour, and is placed
  # at the leaf's registers. The balance step's delay buffers, which hold
  # back single registers, are not leaves.
  set leaf_use [dict create]
  set leaf_roots [dict create]
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set sinks {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0 && $loads < 8} {
      dict set leaf_roots [$net getName] [list $net [clock_root $net] $loads [centroid $sinks]]
    }
  }
  foreach item $new_flops {
    lassign $item flop like_clock like
    set root [clock_root $like_clock]
    lassign [$like getLocation] lx ly
    set best ""
    set best_distance 1e18
    dict for {name leaf} $leaf_roots {
      lassign $leaf net leaf_root loads place
      set used [expr {[dict exists $leaf_use $name] ? [dict get $leaf_use $name] : 0}]
      if {$leaf_root ne $root || $loads + $used >= 8} {
        continue
      }
      lassign $place cx cy
      set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_place $place
      }
    }
    if {$best eq ""} {
      error "r2: no free clock leaf for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    dict incr leaf_use [$best getName]
    $flop setLocation {*}$best_place
    $flop setPlacementStatus PLACED
    puts [format "r2: %s on %s (%s), %.0f um from %s" [$flop getName] [$best getName] $root \
      [expr {$best_distance / 1000.0}] [$like getName]]
  }

  # Scan
  # The new registers join chain 1 after the register file's cfg_offset[0],
  # in the order above, and the chain file is written again.
  set chains [open $::env(R2_CHAINS_IN)]
  set lines [split [string trimright [read $chains] "\n"] "\n"]
  close $chains
  set after_index [lsearch -glob $lines "1 * u_core.u_register_file.cfg_offset\\\[0\\\]*"]
  lassign [lindex $lines [expr {$after_index + 1}]] chain position next_name
  set next_flop [$block findInst [string map {[ \\[ ] \\]} $next_name]]
  if {$next_flop eq "NULL"} {
    error "r2: chain successor $next_name not found"
  }
  set scan_pin [$next_flop findITerm SCD]
  set scan_net [$scan_pin getNet]
  foreach item $new_flops {
    set flop [lindex $item 0]
    [$flop findITerm SCD] connect $scan_net
    set scan_net [[$flop findITerm Q] getNet]
  }
  $scan_pin disconnect
  $scan_pin connect $scan_net
  set renumbered {}
  set chain_position 0
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend renumbered $line
      continue
    }
    lassign $line chain position name
    if {$chain == 1} {
      lappend renumbered "1 $chain_position $name"
      incr chain_position
      if {[string match "u_core.u_register_file.cfg_offset\\\[0\\\]*" $name]} {
        foreach item $new_flops {
          lappend renumbered "1 $chain_position [string map {\\ {}} [[lindex $item 0] getName]]"
          incr chain_position
        }
      }
    } else {
      lappend renumbered $line
    }
  }
  set chains [open $build_dir/scan_chains.txt w]
  puts $chains [join $renumbered "\n"]
  close $chains
  puts "r2: chain 1 holds $chain_position registers"

  # Placement of the logic
  # Each cell goes to the centre of the pins that it joins, found again
  # after its neighbours have moved, and is then legalised with every
  # release cell locked.
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach cell $new_cells {
      set others {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $cell && [[$other getInst] getPlacementStatus] ne "NONE"} {
            lappend others $other
          }
        }
      }
      if {[llength $others] > 0} {
        $cell setLocation {*}[centroid $others]
        $cell setPlacementStatus PLACED
      }
    }
  }
  # Release nets past the fanout limit
  set gained [dict create]
  foreach cell [concat $new_cells [lmap item $new_flops {lindex $item 0}]] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK" ||
          [$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $pins_before [$net getName]]} {
        continue
      }
      dict lappend gained [$net getName] $iterm
    }
  }
  set ::split_count 0
  dict for {name loads} $gained {
    split_loads [$block findNet $name] $loads
  }

  global_connect
  lock_release $release
  detailed_placement
  unlock_release $release
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/r2_edit_congestion.rpt
  remove_touched_wires $places_before $pins_before
  estimate_parasitics -global_routing
  report_state "edit, before routing"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only the nets that the revision added or joined are open to repair, and
# release cells keep their size and place.
set spef_slow $work/slow.spef
set spef_fast $work/fast.spef
if {$step eq "extract"} {
  extract_corners [list slow $spef_slow fast $spef_fast]
  exit
}

# Before the first detailed route the revision's nets have no wires, so the
# repair reads every net on the placement estimate (R2_ESTIMATE = 1); after
# it, on the extraction of the routed database.
set estimate [expr {[info exists ::env(R2_ESTIMATE)] && $::env(R2_ESTIMATE)}]
if {$step in {"setup" "hold"}} {
  if {$estimate} {
    estimate_parasitics -placement
  } else {
    read_spef [expr {$corner eq "fast" ? $spef_fast : $spef_slow}]
  }
  report_state "$step, $corner, before repair"
  set release [release_cells]
  set open_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ne "CLK"} {
        dict set open_nets [$net getName] 1
      }
    }
  }
  # A release cell on an open net's loads stays open to buffering in front
  # of it, but not to sizing. The database's own flags are put back after.
  set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  set release_loads [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $open_nets [$net getName]]} {
        dict set release_loads [$inst getName] $inst
      }
    }
    if {![dict exists $release_loads [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "r2: [dict size $open_nets] nets open to repair, [dict size $release_loads] release cells on their loads"
  set places_before [cell_places]
  set pins_before [all_net_pins]
  remove_fillers
  global_route -start_incremental
  if {$step eq "setup"} {
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $test_controls
    dict for {name inst} $release_loads {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0.05 -max_passes 10 -sequence sizeup,swap
  } else {
    repair_timing -hold -hold_margin 0.05
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach object [concat $kept_nets $kept_cells] {
    $object setDoNotTouch 1
  }
  lock_release $release
  detailed_placement
  unlock_release $release
  global_route -end_incremental -congestion_report_file $build_dir/r2_repair_congestion.rpt
  remove_touched_wires $places_before $pins_before
  report_state "$step, $corner, after repair"
}

# -----------------------------------------------------------------------------
# Mend
# -----------------------------------------------------------------------------
# repair_design sizes its buffers on its own estimate of a net, so a release
# register's output that the new loads lengthened can stay over its
# capacitance limit on the extraction (pair_confidence[14]: 0.306 pF against
# 0.3). The new loads of such a net, or of one over its slew limit, go
# behind a buffer beside its driver.
if {$step eq "mend"} {
  read_spef $spef_slow
  report_state "mend, before"
  set release [release_cells]
  set places_before [cell_places]
  set pins_before [all_net_pins]
  remove_fillers
  global_route -start_incremental
  set mended [dict create]
  foreach kind {max_capacitance max_slew} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] || [string match u_pad_* $name]} {
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      if {[dict exists $mended [get_full_name $net]]} {
        continue
      }
      dict set mended [get_full_name $net] 1
      set new_loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![dict exists $release [[[sta::sta_to_db_pin $load] getInst] getName]]} {
          lappend new_loads $load
        }
      }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [llength $new_loads] == 0} {
        continue
      }
      lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $new_loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name r2_mend -net_name r2_mend_net
      puts "r2: [llength $new_loads] new loads of [get_full_name $net] behind a buffer beside its driver ($kind)"
    }
  }
  lock_release $release
  detailed_placement
  unlock_release $release
  global_route -end_incremental -congestion_report_file $build_dir/r2_mend_congestion.rpt
  remove_touched_wires $places_before $pins_before
  puts "r2: [dict size $mended] nets mended"
  set file [open $work/mended.txt w]
  puts $file [dict size $mended]
  close $file
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
if {$step eq "route"} {
  filler_placement $fill_cells
  global_connect
  set route_options [list -output_drc $build_dir/r2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_options

  # Antennas
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  if {[check_antennas] > 0} {
    puts "r2: antenna violations left after $pass repairs"
  }
  if {![design_is_routed]} {
    error "r2: nets left unrouted"
  }
  check_placement -verbose
}

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------
if {$step eq "final"} {
  global_connect
  check_placement -verbose
  file mkdir $build_dir/final
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
    }
  }
  write_db $build_dir/r2_final.odb
  write_def $build_dir/final/baghlan_chip.def
  write_verilog $build_dir/final.v
  exit
}

write_db $build_dir/$::env(FLOW_TO)
