# -----------------------------------------------------------------------------
# balance.tcl : clk branch balance on the routed extraction (ECO step)
# -----------------------------------------------------------------------------
# Sourced by eco.tcl in the balance step, with the database loaded, the
# slow extraction read, fillers removed and incremental global routing
# started.
#
# The clock tree stage balances its branch roots on the placement estimate,
# which the extraction of the routed database does not follow: branches
# land 0.48 to 0.74 ns apart from their estimate, each by its own amount. On
# the extraction, each register of clk is assigned to its branch, the first
# tree root net up its clock path (the list that the clock tree stage
# wrote), and every branch whose mean lies below a common target gets cells
# in front of its root driver. The divider's register, which the tree taps
# early so that the dclk_div registers land near the clk mean, is delayed
# until the dclk_div registers reach the clk mean.
source flow/latency.tcl
set dbu [$block getDbUnitsPerMicron]

proc read_roots {file} {
  set roots [dict create]
  set channel [open $file]
  foreach root [split [string trim [read $channel]] "\n"] {
    dict set roots $root 1
  }
  close $channel
  return $roots
}

# Up through single-input cells (input A, or CLK of a clock gate) to the
# first root net.
proc branch_of {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[dict exists $roots [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {branch {count mean earliest latest}}
proc branch_arrivals {branches} {
  set result [dict create]
  dict for {branch pins} $branches {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    dict set result $branch [list [llength $arrivals] [mean $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  return $result
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

proc report_branches {title arrivals} {
  puts "balance: $title"
  dict for {branch values} $arrivals {
    lassign $values count mean earliest latest
    puts [format "balance:   %-58s %5d mean %.3f min %.3f max %.3f" $branch $count $mean $earliest $latest]
  }
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
set roots [read_roots $build_dir/8_clock_roots.txt]
set branches [dict create]
set unassigned {}
foreach pin [clk_register_pins] {
  set branch [branch_of [sta::sta_to_db_pin $pin] $roots]
  if {$branch eq ""} {
    lappend unassigned $pin
  } else {
    dict lappend branches $branch $pin
  }
}
set before [branch_arrivals $branches]
report_branches "branches on the extraction" $before
puts "balance: [llength $unassigned] clk registers under no tree root:\
  [lmap pin $unassigned {get_full_name $pin}]"

# The root of a branch is the driver of its root net: a buffer (input A) or
# a clock gate (input CLK). Its feed's wire delay is kept, see root_shift.
proc root_record {inst} {
  set name [$inst getName]
  set input [expr {[$inst findITerm A] ne "NULL" ? "$name/A" : "$name/CLK"}]
  set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set wire [expr {[pin_arrival $input] - [get_property [net_driver $input] arrival_max_rise]}]
  return [list $inst $input $output [pin_arrival $output] $wire]
}

set root_pins [dict create]
dict for {branch pins} $branches {
  dict set root_pins $branch [root_record [[[$block findNet $branch] getFirstOutput] getInst]]
}

# Divider
# The divider's clock multiplexer takes its mission-mode clock from a tap
# buffer of its own, which is treated as one more root.
set divider_pin [get_pins {u_core.u_clock_divider.dclk_high$_DFF_PN0_/CLK}]
set divider_tap_input [get_pins u_core.u_clock_divider.u_clock_select.u_cell/A0]
set divider_tap [[[sta::sta_to_db_pin $divider_tap_input] getNet] getFirstOutput]
dict set root_pins divider [root_record [$divider_tap getInst]]

set chains [dict create]

proc summary {title arrivals} {
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  set count 0
  dict for {branch values} $arrivals {
    lassign $values number mean low high
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
    set sum [expr {$sum + $number * $mean}]
    incr count $number
  }
  foreach pin $::unassigned {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "balance: %-6s clk registers %d, mean %.3f, branch registers min %.3f max %.3f ns, skew %.3f ns" \
    $title $count $mean $earliest $latest [expr {$latest - $earliest}]]
  return $mean
}
summary before $before

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
# Delay comes in steps, from 0.15 ns for one buffer to 0.7 ns for the slowest
# delay cell, so the target is searched with these nominal steps (slow
# corner) and the skew that they would leave. The lowest target within
# 10 ps of the best skew is taken, plus 10 ps so that branches sit at or just
# above it.
set nominal_steps {0.146 0.199 0.313 0.396 0.712}
set steps {0.0}
foreach first $nominal_steps {
  lappend steps $first
  foreach second $nominal_steps {
    lappend steps [expr {$first + $second}]
  }
}

proc nearest_step {need} {
  set best 0.0
  foreach step $::steps {
    if {abs($need - $step) < abs($need - $best)} {
      set best $step
    }
  }
  return $best
}

proc predicted_skew {target} {
  set earliest 1e9
  set latest -1e9
  dict for {branch values} $::before {
    lassign $values count mean low high
    set shift [expr {$mean < $target ? [nearest_step [expr {$target - $mean}]] : 0.0}]
    set earliest [expr {min($earliest, $low + $shift)}]
    set latest [expr {max($latest, $high + $shift)}]
  }
  return [expr {$latest - $earliest}]
}

set means [lsort -real [lmap {branch values} $before {lindex $values 1}]]
set skews [dict create]
for {set index 0} {[lindex $means 0] + 0.005 * $index <= [lindex $means end]} {incr index} {
  set target [expr {[lindex $means 0] + 0.005 * $index}]
  dict set skews $target [predicted_skew $target]
}
set best_skew [tcl::mathfunc::min {*}[dict values $skews]]
dict for {target skew} $skews {
  if {$skew <= $best_skew + 0.010} {
    set target [expr {$target + 0.010}]
    break
  }
}
puts [format "balance: branch means %.3f to %.3f ns, best predicted skew %.3f ns, target %.3f ns" \
  [lindex $means 0] [lindex $means end] $best_skew $target]

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------
# A new cell in front of a root sits on the extracted feed net but has no
# node in its parasitic network, so the timer gives it no wire delay. The
# feed's wire delay to the old root pin is added back to every shift.
set cell_types {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc root_shift {branch} {
  lassign [dict get $::root_pins $branch] inst input output arrival wire
  set shift [expr {[pin_arrival $output] - $arrival}]
  if {[dict exists $::chains $branch]} {
    set shift [expr {$shift + $wire}]
  }
  return $shift
}

proc add_cell {branch} {
  lassign [dict get $::root_pins $branch] inst input
  set load [expr {[dict exists $::chains $branch] ? "[lindex [dict get $::chains $branch] end]/A" : $input}]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $load]] -load_pins [get_pins $load] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name clock_balance -net_name clock_balance_net
  set cell [get_full_name [get_cells -of_objects [net_driver $load]]]
  dict lappend ::chains $branch $cell
  return $cell
}

# Each added cell takes the type that leaves the smallest residual. Cells
# are added while the residual is above half the smallest step in reach.
proc build_chain {branch need} {
  for {set count 0} {$count < 4} {incr count} {
    set start [expr {[dict exists $::chains $branch] ? [root_shift $branch] : 0.0}]
    set cell [add_cell $branch]
    set options [dict create]
    foreach type $::cell_types {
      replace_cell $cell $type
      dict set options $type [expr {[root_shift $branch] - $start}]
    }
    set smallest [tcl::mathfunc::min {*}[dict values $options]]
    set best ""
    dict for {type step} $options {
      set residual [expr {abs($need - $start - $step)}]
      if {$best eq "" || $residual < $best_residual} {
        set best $type
        set best_residual $residual
      }
    }
    replace_cell $cell $best
    if {$need - [root_shift $branch] < $smallest / 2.0} {
      break
    }
  }
}

set smallest_step [lindex $nominal_steps 0]
dict for {branch values} $before {
  set need [expr {$target - [lindex $values 1]}]
  if {$need >= $smallest_step / 2.0} {
    build_chain $branch $need
  }
}

# -----------------------------------------------------------------------------
# Placement and new nets
# -----------------------------------------------------------------------------
# New nets are a few microns long. Each gets a wire load of its driver to
# load Manhattan distance at the clock wire capacitance of wire_rc.tcl.
detailed_placement
set wire_cap_per_um 1.86e-4
proc new_net_loads {} {
  dict for {branch cells} $::chains {
    foreach cell $cells {
      set net [get_nets -of_objects [get_pins $cell/X]]
      set points [lmap pin [get_pins -of_objects $net] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        list $x $y
      }]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
      set_load [expr {$length * $::wire_cap_per_um}] $net
    }
  }
}
new_net_loads

# Correction pass
# Sibling roots share feeds, so every branch is measured again with all
# chains in, and the cell nearest each root is retyped where that brings its
# mean closer to the target.
proc predicted_means {} {
  set means [dict create]
  dict for {branch values} [branch_arrivals $::branches] {
    lassign $values count mean earliest latest
    set correction [expr {[dict exists $::chains $branch] ? [lindex [dict get $::root_pins $branch] 4] : 0.0}]
    dict set means $branch [list $count [expr {$mean + $correction}] [expr {$earliest + $correction}] \
      [expr {$latest + $correction}]]
  }
  return $means
}

set retyped 0
dict for {branch values} [predicted_means] {
  if {![dict exists $chains $branch]} {
    continue
  }
  set cell [lindex [dict get $chains $branch] 0]
  set original [get_property [get_cells $cell] ref_name]
  set best $original
  set best_error [expr {abs([lindex $values 1] - $target)}]
  set base [root_shift $branch]
  foreach type $cell_types {
    replace_cell $cell $type
    set error [expr {abs([lindex $values 1] + [root_shift $branch] - $base - $target)}]
    if {$error < $best_error - 0.005} {
      set best $type
      set best_error $error
    }
  }
  replace_cell $cell $best
  if {$best ne $original} {
    incr retyped
  }
}
puts "balance: $retyped cells retyped in the correction pass"
if {$retyped > 0} {
  detailed_placement
  new_net_loads
}

# -----------------------------------------------------------------------------
# Divider
# -----------------------------------------------------------------------------
# The divider's register is clocked from its early tap in mission mode and
# from the tree in test mode, so the port skew limit of shift mode does not
# hold it here. It is delayed until the dclk_div registers' mean reaches the
# predicted clk mean less a lead (specification, clock tree budgets: the
# dclk_div registers within the clk window). Delay can only be added, and
# the chain lands late of its prediction: in the first build of the seventh
# layout the second round predicted the dclk_div mean 0.052 ns after the clk
# mean (one step's residual), the next extraction read it 0.106 ns after,
# 1 ps past the latest clk register, and no later round could take delay
# out. The chain therefore aims 0.08 ns ahead of the clk mean, and a later
# round that finds the registers late retypes the cells of the earlier
# rounds' chain to bring them back.
set divider_lead 0.08
set after [predicted_means]
set mean_after [summary after $after]
set divided_arrivals [lmap pin [all_registers -clock [get_clocks dclk_div] -clock_pins] {
  get_property $pin arrival_max_rise
}]
set divided_mean [mean $divided_arrivals]
set divider_arrival [get_property $divider_pin arrival_max_rise]
set divider_need [expr {$mean_after - $divider_lead - $divided_mean}]
puts [format "balance: divider clock pin at %.3f ns, dclk_div register mean %.3f ns; %.3f ns to reach %.3f ns before the clk mean" \
  $divider_arrival $divided_mean $divider_need $divider_lead]
if {$divider_need >= $smallest_step / 2.0} {
  build_chain divider $divider_need
  detailed_placement
  new_net_loads
  set shift [root_shift divider]
  set divider_arrival [expr {$divider_arrival + $shift}]
  set divided_mean [expr {$divided_mean + $shift}]
} elseif {$divider_need < -$smallest_step / 2.0} {
  # Cells of earlier rounds' chain, up from the tap's input
  set earlier {}
  set driver [[[lindex [dict get $root_pins divider] 0] findITerm A] getNet]
  while {$driver ne "NULL" && [set source [$driver getFirstOutput]] ne "NULL"
      && [string match clock_balance* [[$source getInst] getName]]} {
    lappend earlier [[$source getInst] getName]
    set driver [[[$source getInst] findITerm A] getNet]
  }
  set target_mean [expr {$mean_after - $divider_lead}]
  foreach cell $earlier {
    set original [get_property [get_cells $cell] ref_name]
    set best $original
    set best_error [expr {abs($divided_mean - $target_mean)}]
    set base [get_property $divider_pin arrival_max_rise]
    foreach type $cell_types {
      replace_cell $cell $type
      set error [expr {abs($divided_mean + [get_property $divider_pin arrival_max_rise] - $base - $target_mean)}]
      if {$error < $best_error - 0.005} {
        set best $type
        set best_error $error
      }
    }
    replace_cell $cell $best
    set shift [expr {[get_property $divider_pin arrival_max_rise] - $base}]
    set divided_mean [expr {$divided_mean + $shift}]
    set divider_arrival [expr {$divider_arrival + $shift}]
    puts [format "balance: divider chain cell %s %s -> %s, %.3f ns" $cell $original $best $shift]
  }
  if {[llength $earlier] == 0} {
    puts "balance: the dclk_div registers are late and no earlier chain is in front of the divider's tap"
  }
}
puts [format "balance: divider clock pin at %.3f ns, %.3f ns before the clk mean of %.3f ns; dclk_div register mean %.3f ns" \
  $divider_arrival [expr {$mean_after - $divider_arrival}] $mean_after $divided_mean]

# -----------------------------------------------------------------------------
# Pixel clock regions
# -----------------------------------------------------------------------------
# The pclk registers are split into regions with a tree each (clock tree
# stage), which the placement estimate gives 0.8 ns apart and the extraction
# 0.36 ns: in the first build of the seventh layout the region of the reset
# synchronizers and the reset control's pclk registers (6) came at 1.650 ns
# and the pixel input's region (160) at 2.010 ns, a register skew of 0.374
# ns against the 0.35 ns budget. Each region whose mean lies below the
# latest one gets cells in front of its root, on the extraction.
# The regions' roots share the pclk root net. A cell put on it takes that
# net off its extraction, which moved the other region 0.167 ns on the
# estimate in a trial on that build, so a chain is judged by the delay of
# its own cells, input to output, and not by the regions' arrivals.
proc cells_delay {cells} {
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [pin_arrival $cell/X] - [pin_arrival $cell/A]}]
  }
  return $delay
}

proc delay_region {branch need} {
  lassign [dict get $::root_pins $branch] inst input
  set load $input
  set cells {}
  for {set count 0} {$count < 4 && $need - [cells_delay $cells] >= $::smallest_step / 2.0} {incr count} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $load]] -load_pins [get_pins $load] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clock_balance -net_name clock_balance_net
    set cell [get_full_name [get_cells -of_objects [net_driver $load]]]
    lappend cells $cell
    set best ""
    foreach type $::cell_types {
      replace_cell $cell $type
      set residual [expr {abs($need - [cells_delay $cells])}]
      if {$best eq "" || $residual < $best_residual} {
        set best $type
        set best_residual $residual
      }
    }
    replace_cell $cell $best
    set load $cell/A
  }
  dict set ::chains $branch $cells
  return [cells_delay $cells]
}

set pclk_branches [dict create]
foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
  set branch [branch_of [sta::sta_to_db_pin $pin] $roots]
  if {$branch ne ""} {
    dict lappend pclk_branches $branch $pin
  }
}
set pclk_before [branch_arrivals $pclk_branches]
report_branches "pclk regions on the extraction" $pclk_before
set pclk_target [tcl::mathfunc::max {*}[lmap {branch values} $pclk_before {lindex $values 1}]]
set pclk_after [dict create]
dict for {branch values} $pclk_before {
  lassign $values count mean earliest latest
  set shift 0.0
  if {$pclk_target - $mean >= $smallest_step / 2.0} {
    dict set root_pins $branch [root_record [[[$block findNet $branch] getFirstOutput] getInst]]
    set shift [delay_region $branch [expr {$pclk_target - $mean}]]
  }
  dict set pclk_after $branch [list $count [expr {$mean + $shift}] [expr {$earliest + $shift}] [expr {$latest + $shift}]]
}
detailed_placement
new_net_loads
report_branches "pclk regions predicted with the chains" $pclk_after

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set added 0
puts "balance: chains"
dict for {branch cells} $chains {
  incr added [llength $cells]
  set from "-"
  set to "-"
  foreach {first second} [list $before $after $pclk_before $pclk_after] {
    if {[dict exists $first $branch]} {
      set from [format %.3f [lindex [dict get $first $branch] 1]]
      set to [format %.3f [lindex [dict get $second $branch] 1]]
    }
  }
  puts [format "balance:   %-58s %s -> %s  %s" $branch $from $to \
    [lmap cell $cells {get_property [get_cells $cell] ref_name}]]
}
report_branches "branches predicted with the chains" $after
puts "balance: $added cells added on [dict size $chains] branches"
