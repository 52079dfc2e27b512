# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock tap and setup repair
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 7_stitched.odb

set block [ord::get_db_block]
source flow/latency.tcl

# Supply nets
# Placement marks the net of every port dont_touch, the supplies too, which
# would stop repair from resizing a cell.
foreach net {VDD VSS} {
  [$block findNet $net] setDoNotTouch 0
}

# Helpers
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc sink_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_location $iterm] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

# insert_buffer appends a number to the names it is given, so a new stage is
# found as the driver of the pin that it feeds.
proc stage_input {load} {
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

proc add_stage {cell name loads location} {
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  return [stage_input [lindex $loads 0]]
}

# Cells made in the database are seen by the timer only once its network is
# rebuilt, which drops the constraints, so they are read again.
proc refresh_network {} {
  sta::network_changed
  read_constraints
  estimate_parasitics -placement
}

proc db_net {pin} {
  return [[sta::sta_to_db_pin $pin] getNet]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# The buffer is made in the database. Buffers that insert_buffer placed
# inside the BIST collars' hierarchy were left untimed, with no slew at their
# pins, and the slew passes repeated on the same pins.
proc buffer_loads {pins master name} {
  set block [ord::get_db_block]
  set source [db_net [lindex $pins 0]]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  set net [odb::dbNet_create $block ${name}_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centroid $pins] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return ${name}_$index
}

# Pins within the radius of a group's first pin join that group
proc neighbours {pins radius} {
  set groups {}
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    set found 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) < $radius} {
        lset groups $index [list $seed_x $seed_y [concat $members [list $pin]]]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

# A stage at the far end of a route, and repeaters back along it every step
# um, vertical leg first. Returns the input of the stage at the start.
proc add_route {name loads from to step} {
  set input [add_stage sg13g2_buf_16 $name $loads $to]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $step)))}]
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set distance [expr {$length * $segment / $segments}]
    set horizontal [expr {abs($x1 - $x0)}]
    if {$distance <= $horizontal} {
      set point [list [expr {$x1 + ($x0 > $x1 ? $distance : -$distance)}] $y1]
    } else {
      set rest [expr {$distance - $horizontal}]
      set point [list $x0 [expr {$y1 + ($y0 > $y1 ? $rest : -$rest)}]]
    }
    set input [add_stage sg13g2_buf_16 ${name}_repeater [list $input] $point]
  }
  return $input
}

# SRAM channels
# Two SRAMs of a column that face each other across a gap of 50 to 300 um
# form a channel, where placement puts their read and address registers.
set channels {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach lower $macros {
  foreach upper $macros {
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    set x0 [microns [expr {max([$lower xMin], [$upper xMin])}]]
    set x1 [microns [expr {min([$lower xMax], [$upper xMax])}]]
    if {$gap > 50 && $gap < 300 && $x1 - $x0 > 100} {
      lappend channels [list $x0 [microns [$lower yMax]] $x1 [microns [$upper yMin]]]
    }
  }
}

proc channel_index {location} {
  lassign $location x y
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# Clock sinks
# The divider's register is clocked through its clock multiplexer: input A0
# takes the early tap below, and A1 the tree in test mode, like the other
# multiplexers' clk inputs.
set divider_register_pin [get_pins {u_core.u_clock_divider.dclk_high$_DFF_PN0_/CLK}]
set channel_sinks [dict create]
set clock_net [$block findNet clk_core]
set free {}
set memories {}
set gates {}
set others {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set master [[$inst getMaster] getName]
  if {[$inst getName] eq "u_core.u_clock_divider.u_clock_select.u_cell" && [[$iterm getMTerm] getName] eq "A0"} {
    set divider_pin $pin
  } elseif {[string match sg13g2_sdf* $master] && [channel_index [pin_location $iterm]] >= 0} {
    dict lappend channel_sinks [channel_index [pin_location $iterm]] $pin
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend free $pin
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories $pin
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } else {
    lappend others $pin
  }
}
puts "cts: [llength $free] free registers, [llength [concat {*}[dict values $channel_sinks]]] registers in [dict size $channel_sinks] SRAM channels, [llength $memories] SRAM clock pins, [llength $gates] clock gates, [llength $others] multiplexer inputs"

# Gate clones
# The BIST collars and controller lie in groups up to 1.8 mm apart. One tree
# behind the BIST gate reached them with leaf wires of up to 700 um and gave
# both the earliest and the latest clk registers. The gate is copied for each
# group that lies apart, the copy keeps the enable and test enable, and each
# copy is reached from the hub by repeaters like a channel root. The window
# and lane gates' registers spread over 1.2 mm and are split the same way.
# The group nearest the hub stays with the gate itself.
proc pin_box {pins} {
  set box {}
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

proc box_span {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc merge_boxes {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

# Two groups lie apart where the line between their boxes' centres crosses an
# SRAM. The sixth layout's second build gave one lane gate copy 105
# registers on both sides of a line memory SRAM; the tree builder moved the
# branch points off the macro to its north edge, four leaf buffers drove
# registers 250 um south of it (320 um mean sink wire), and the branch came
# out 0.6 ns after the others at this stage, which set the delay target of
# every other branch (3.627 ns, 255 delay cells).
proc apart {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  set ax [expr {($x0 + $x1) / 2.0}]
  set ay [expr {($y0 + $y1) / 2.0}]
  set bx [expr {($u0 + $u1) / 2.0}]
  set by [expr {($v0 + $v1) / 2.0}]
  for {set step 1} {$step < 40} {incr step} {
    set x [expr {$ax + ($bx - $ax) * $step / 40.0}]
    set y [expr {$ay + ($by - $ay) * $step / 40.0}]
    foreach macro $::macro_boxes {
      lassign $macro m0 n0 m1 n1
      if {$x > $m0 && $x < $m1 && $y > $n0 && $y < $n1} {
        return 1
      }
    }
  }
  return 0
}

# Groups of pins merged pairwise while the merged box spans no more than the
# given half perimeter and no SRAM lies between them. Single pins then join
# the nearest group.
proc clusters {pins span} {
  set groups [lmap group [neighbours $pins 100] {list [pin_box $group] $group}]
  while {1} {
    set best {}
    for {set first 0} {$first < [llength $groups]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
        set box [merge_boxes [lindex $groups $first 0] [lindex $groups $second 0]]
        set size [box_span $box]
        if {$size <= $span && ($best eq "" || $size < [lindex $best 0])
            && ![apart [lindex $groups $first 0] [lindex $groups $second 0]]} {
          set best [list $size $first $second $box]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best size first second box
    set members [concat [lindex $groups $first 1] [lindex $groups $second 1]]
    set groups [lreplace $groups $second $second]
    lset groups $first [list $box $members]
  }
  set large [lmap group $groups {expr {[llength [lindex $group 1]] >= 2 ? $group : [continue]}}]
  foreach group $groups {
    if {[llength [lindex $group 1]] >= 2} {
      continue
    }
    lassign [centroid [lindex $group 1]] x y
    set nearest 0
    set distance {}
    for {set index 0} {$index < [llength $large]} {incr index} {
      lassign [centroid [lindex $large $index 1]] u v
      set length [expr {abs($x - $u) + abs($y - $v)}]
      if {$distance eq "" || $length < $distance} {
        set nearest $index
        set distance $length
      }
    }
    lset large $nearest [list [merge_boxes [lindex $large $nearest 0] [lindex $group 0]] \
      [concat [lindex $large $nearest 1] [lindex $group 1]]]
  }
  return [lmap group $large {lindex $group 1}]
}

set macro_boxes [lmap box $macros {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set hub {1520 1350}
set clone_sinks [dict create]
foreach {name span} {u_core.u_bist_clock_gate.u_cell 600 u_core.u_matcher.u_lane_gate.u_cell 700
                     u_core.u_matcher.u_window_gate.u_cell 700} {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set groups [lsort -real -index 0 [lmap group [clusters $pins $span] {
    lassign [centroid $group] x y
    list [expr {abs($x - [lindex $hub 0]) + abs($y - [lindex $hub 1])}] $group
  }]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone_$index]
    set clone_net [odb::dbNet_create $block [$net getName]_clone_$index]
    $clone_net setSigType CLOCK
    foreach term {CLK GATE SCE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach pin [lindex $group 1] {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centroid [lindex $group 1]] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    dict set clone_sinks ${name}_clone_$index [lindex $group 1]
    puts [format "cts: %s_clone_%d placed at (%.0f %.0f) for %d registers" $name $index $x $y [llength [lindex $group 1]]]
  }
}
sta::network_changed
read_constraints

# Clock gates
# Each gate is placed at the center of its registers, where the tree builder
# roots the gated tree, so that no trunk is built between gate and tree.
set gated_nets {}
set gated_sinks [dict create]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend gated_nets $net
  dict set gated_sinks [$gate getName] [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  lassign [sink_box $net] x0 y0 x1 y1
  set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s placed at (%.0f %.0f) for %d registers" [$gate getName] [microns $x] [microns $y] [llength [$net getITerms]]]
}

# Divider
# Placement buffered the divider output's fanout with a chain of buf_1 cells
# and left the test multiplexer at its end, 1.2 ns into the dclk_div clock.
# The multiplexer is moved onto the register output itself.
set divider [$block findInst {u_core.u_clock_divider.dclk_high$_DFF_PN0_}]
set divider_mux [$block findInst u_core.u_clock_divider.u_test_mux.u_cell]
set divider_output [[$divider findITerm Q] getNet]
set mux_input [$divider_mux findITerm A0]
if {[$mux_input getNet] ne $divider_output} {
  $mux_input disconnect
  $mux_input connect $divider_output
}

# The register's other loads (the depth output's dclk_high logic) go behind
# a buffer of their own: with all five on its output the register took
# 0.53 ns and the multiplexer 0.36 ns of the divider's own path.
set divider_data [lmap pin [get_pins -of_objects [get_nets [$divider_output getName]] -filter "direction == input"] {
  expr {[sta::sta_to_db_pin $pin] eq $mux_input ? [continue] : $pin}
}]
if {[llength $divider_data] > 0} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $divider_data -location [pin_location [$divider findITerm Q]] \
    -buffer_name divider_data -net_name divider_data_net
}
set divided_sinks [get_pins -of_objects [get_nets dclk_core] -filter "direction == input && is_clock"]

# Divided clock placement
# The placer left the dclk_div buffer 300 um from the test multiplexer, and
# the dclk_div reset synchronizer and the reset control's depth register in
# the spine, 1 mm from the depth output's registers beside the divider. The
# dclk_div tree then spanned the core, and the divider's own path to its
# registers took 1.72 ns at the slow corner on the fourth layout's
# extraction. That path must fit between the divider's early tap and the
# clk mean. The buffer goes beside the multiplexer, and each dclk_div
# register more than 200 um from the divider goes beside it, so the tree
# stays local: with registers up to 800 um away left in place, five of the
# twenty were fed by repeaters and the other leaves delayed to their mean,
# 0.2 ns after the clk mean at placement.
lassign [$divider_mux getLocation] mux_x mux_y
set dclk_buffer [$block findInst u_core.u_clock_divider.u_dclk_buf]
$dclk_buffer setLocation [expr {$mux_x + [[$divider_mux getMaster] getWidth]}] $mux_y
lassign [$divider getLocation] divider_x divider_y
set moved 0
foreach pin $divided_sinks {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $divider_x) + abs($y - $divider_y) > [ord::microns_to_dbu 200]} {
    $inst setLocation $divider_x [expr {$divider_y - [ord::microns_to_dbu 10]}]
    incr moved
  }
}
detailed_placement
puts "cts: dclk_div buffer placed beside the test multiplexer, $moved far dclk_div registers moved beside the divider"

# SRAM clock pins are taken off the clock until the trees are built. On
# the pad's net they made the tree builder buffer its long wire, 0.2 ns
# ahead of the trunk.
foreach pin $memories {
  [sta::sta_to_db_pin $pin] disconnect
}

# Trunk
# The clk pad is in the south pad row at x = 993 um. The trunk climbs the spine
# between the macro columns to a hub near the core's center, one sg13g2_buf_16
# every 350 to 400 um.
set trunk_points [list {1180 400} {1300 720} {1410 1030} $hub]
set loads [concat $free {*}[dict values $channel_sinks] $others $divider_pin [lmap gate $gates {get_pins [$gate getName]/CLK}] \
  [lmap clone [dict keys $clone_sinks] {get_pins $clone/CLK}]]
set index 0
foreach point $trunk_points {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location $point -buffer_name clock_trunk_$index -net_name clock_trunk_${index}_net
  incr index
}
set hub_net_name [[db_net [lindex $loads 0]] getName]

# Divider tap
# The divider's own path (clock multiplexer, clock to output, test
# multiplexer, dclk_buf and its tree) took 1.78 ns at placement, and a tap
# from the first trunk stage by two stages, 1.3 and 1.1 mm long, put the
# dclk_div registers 0.36 ns after the clk mean. The mission-mode clock is
# taken from the clk pad's output instead, ahead of the trunk, by repeaters
# every 600 um to the divider.
set pad_net [get_nets -of_objects [get_pins clock_trunk_0*/A]]
set pad_output [get_pins -of_objects $pad_net -filter "direction == output"]
set divider_input [add_route clock_divider_tap [list $divider_pin] [pin_location [sta::sta_to_db_pin $pad_output]] \
  [pin_location [sta::sta_to_db_pin $divider_pin]] 600]
disconnect_pin [get_nets -of_objects $divider_input] $divider_input
connect_pin $pad_net $divider_input

# Hub
# Hand-placed stages are sg13g2_buf_16, outside the tree builder's buffer list,
# because the builder skips a net that one of its own buffers already drives.
set feeds {}
foreach pin $others {
  lappend feeds [add_stage sg13g2_buf_8 clock_mux_feed [list $pin] [pin_location [sta::sta_to_db_pin $pin]]]
}
set gate_inputs [dict create]
foreach gate $gates {
  set pin [get_pins [$gate getName]/CLK]
  dict set gate_inputs [$gate getName] [add_stage sg13g2_buf_16 clock_gate_feed [list $pin] [pin_location [$gate findITerm CLK]]]
}
add_stage sg13g2_buf_16 clock_hub_gates [dict values $gate_inputs] $hub
add_stage sg13g2_buf_16 clock_hub_test $feeds $hub

# Channel branches
# The registers of an SRAM channel lie in a row between the macros, where the
# free tree's branch points fall on the macros. Its last hop to them ran up to
# 600 um, which made them both the earliest and the latest clk registers. Each
# channel gets a tree of its own, rooted at the channel's center and reached
# from the hub by repeaters along the spine and the channel.
set channel_nets {}
dict for {channel pins} $channel_sinks {
  set center [centroid $pins]
  add_route clock_channel_$channel $pins $hub $center 380
  lappend channel_nets [db_net [lindex $pins 0]]
}

# Free regions
# The free registers span the whole core, and one tree over them spread
# from 0.2 ns before to 0.17 ns after its mean. They are split into regions
# of at most 700 um half perimeter, each with a root and tree of its own,
# reached from the hub like a channel.
set index 0
foreach pins [clusters $free 700] {
  add_route clock_region_$index $pins $hub [centroid $pins] 380
  dict set channel_sinks region_$index $pins
  lappend channel_nets [db_net [lindex $pins 0]]
  incr index
}
puts "cts: free registers in $index regions"

# Gate clone branches
dict for {clone pins} $clone_sinks {
  set location [pin_location [[$block findInst $clone] findITerm CLK]]
  add_route clock_clone_route [list [get_pins $clone/CLK]] $hub $location 380
  dict set gated_sinks $clone $pins
  lappend gated_nets [db_net [lindex $pins 0]]
}

# Hub fanout
# Every branch takes an sg13g2_buf_16 input at the hub, which gave the last
# trunk stage 27 loads and 0.3 ns of slew. That stage is copied so that no
# copy drives more than eight.
set hub_net [$block findNet $hub_net_name]
set hub_driver [[$hub_net getFirstOutput] getInst]
set hub_loads [lmap iterm [$hub_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
set size [expr {int(ceil([llength $hub_loads] / ceil([llength $hub_loads] / 8.0)))}]
for {set first $size} {$first < [llength $hub_loads]} {incr first $size} {
  set copy [odb::dbInst_create $block [$hub_driver getMaster] "[$hub_driver getName]_copy_$first"]
  set copy_net [odb::dbNet_create $block "[$hub_net getName]_copy_$first"]
  [$copy findITerm A] connect [[$hub_driver findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach iterm [lrange $hub_loads $first [expr {$first + $size - 1}]] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [ord::microns_to_dbu [lindex $hub 0]] [ord::microns_to_dbu [lindex $hub 1]]
  $copy setPlacementStatus PLACED
}
sta::network_changed
read_constraints

detailed_placement

# Multiplexed clock roots
# The tree builder clones the driver of a clock net whose registers lie in
# far-apart groups, and builds no tree behind the copy: the pclk multiplexer
# got a copy with 160 of the pixel input's registers, which lie 1.4 mm
# apart, on one net, and the copy's arcs were outside the SDC. A second tree
# builder run in the same session stops (CTS-0065). The pclk and sck
# registers are therefore split into regions of at most 700 um half
# perimeter, each with a buffer of its own, fed from a root buffer after
# the multiplexer, and the tree builder gets the regions' nets.
set mux_roots [dict create]
set mux_regions {}
foreach {clock net_name} {pclk u_core.pclk_selected sck u_core.sck_selected} {
  set net [get_nets $net_name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
  add_stage sg13g2_buf_16 clock_${clock}_root $loads [pin_location $driver]
  dict set mux_roots $clock [[db_net [lindex $loads 0]] getName]
  set regions [clusters $loads 700]
  foreach pins $regions {
    add_stage sg13g2_buf_16 clock_${clock}_region $pins [centroid $pins]
    lappend mux_regions [[db_net [lindex $pins 0]] getName]
  }
  puts "cts: $clock registers in [llength $regions] regions"
}
detailed_placement

# Clock trees
set branch_nets [dict create]
dict for {branch pins} [dict merge $gated_sinks $channel_sinks] {
  dict set branch_nets $branch [[db_net [lindex $pins 0]] getName]
}
set tree_nets [concat [lmap net [concat $gated_nets $channel_nets [$block findNet dclk_core]] {$net getName}] \
  $mux_regions]
puts "cts: trees on $tree_nets"

set tree_options {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 350 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
  -repair_clock_nets}
set clones_before [dict create]
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    dict set clones_before [$inst getName] 1
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] {*}$tree_options

# A clock cell that the tree builder cloned would carry registers without a
# tree (see the multiplexed clock roots above).
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && ![dict exists $clones_before [$inst getName]]} {
    error "cts: the tree builder cloned a clock cell ([$inst getName])"
  }
}

# The tree root nets are kept for the ECO stage's branch balance, which
# finds each register's branch as the first of these nets up its clock path.
set file [open $build_dir/8_clock_roots.txt w]
puts $file [join $tree_nets "\n"]
close $file

# Divided clock's register root
# The tree builder takes the dclk pad for a macro sink, so it builds the
# dclk_div registers' tree apart behind a root buffer of its own, beside the
# tree's first stage and with that stage as its only load, and moves
# u_dclk_buf between the two trees. That buffer is one more stage on the
# divider's own path to its registers, which took 1.52 ns on the sixth
# layout's third build (budget about 1.3 ns, specification section on clock
# tree budgets), so that no divider delay kept the dclk_div registers inside
# the clk window within the port skew limit. The register tree's first stage
# is fed from dclk_core directly, and the root buffer is removed.
set dclk_net [$block findNet dclk_core]
foreach iterm [$dclk_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set root [$iterm getInst]
  set root_net [[$root findITerm X] getNet]
  if {![string match clkbuf_regs_* [$root getName]] || $root_net eq "NULL"} {
    continue
  }
  set loads [lmap load [$root_net getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $dclk_net
  puts "cts: dclk_div register root [$root getName] removed, [[$load getInst] getName] fed from dclk_core"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  break
}

# Tree fanout
# The tree builder can leave a branch buffer driving 16 leaf buffers, twice
# the kit's fanout limit. Such a buffer is cloned at its own level, and each
# copy drives the half of the loads beside it, so no stage is added. Behind a
# clock gate the copies would load the gate's weak output, so an
# sg13g2_buf_16 is put between the gate and the buffer first.
proc clone_wide_drivers {} {
  set block [ord::get_db_block]
  set clones 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set inst [$driver getInst]
    set source [[$inst findITerm A] getNet]
    set source_driver [$source getFirstOutput]
    if {$source_driver ne "NULL" && [[[$source_driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "[$inst getName]_driver"]
      set gate_net [odb::dbNet_create $block "[$net getName]_driver"]
      $gate_net setSigType CLOCK
      [$gate_driver findITerm A] connect $source
      [$gate_driver findITerm X] connect $gate_net
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $gate_net
      lassign [$source_driver getAvgXY] found x y
      $gate_driver setLocation $x $y
      $gate_driver setPlacementStatus PLACED
      set source $gate_net
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      # The gate copies' nets already carry _clone_ names, which the tree
      # builder repeats in its own (clknet_0_..._clone_8).
      set suffix "fanout_$first"
      while {[$block findInst "[$inst getName]_$suffix"] ne "NULL" || [$block findNet "[$net getName]_$suffix"] ne "NULL"} {
        append suffix _
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
      set clone_net [odb::dbNet_create $block "[$net getName]_$suffix"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $source
      [$clone findITerm X] connect $clone_net
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 0] / [llength $group]}]
        set y [expr {$y + [lindex $load 1] / [llength $group]}]
        [lindex $load 2] disconnect
        [lindex $load 2] connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  return $clones
}
puts "cts: [clone_wide_drivers] tree buffers cloned for fanout"
detailed_placement

# SRAM clock pins
# Every SRAM's clock pins face a channel, so they are fed from that
# channel's root, which arrives at 2.35 to 2.6 ns. A tree of their own from
# the hub reached them at up to 2.97 ns, too late for the lead.
foreach pin $memories {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_location $iterm] x y
  set channel [expr {max([channel_index [list $x [expr {$y - 5}]]], [channel_index [list $x [expr {$y + 5}]]])}]
  if {$channel < 0} {
    error "cts: SRAM clock pin [get_full_name $pin] faces no channel"
  }
  $iterm connect [$block findNet [dict get $branch_nets $channel]]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_latencies tree

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc report_branch {name pins} {
  set values [lsort -real [arrivals $pins]]
  puts [format "cts: branch %-36s %5d sinks, mean %.3f min %.3f max %.3f ns" $name [llength $values] \
    [mean $values] [lindex $values 0] [lindex $values end]]
}

proc report_branches {} {
  report_branch free $::free
  dict for {channel pins} $::channel_sinks {
    report_branch $channel $pins
  }
  dict for {gate pins} $::gated_sinks {
    report_branch $gate $pins
  }
  report_branch divided $::divided_sinks
}

# Clock pin slew
# Sinks that the tree builder reaches with a long unbuffered wire get a
# buffer beside each group of them. The check is repeated until every
# register, gate and SRAM clock pin is within the limit.
proc clock_pins {} {
  return [concat [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == CLK"] \
    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"] \
    [sram_clock_pins]]
}

proc repair_clock_slew {limit} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set slow_sinks [dict create]
    foreach pin [clock_pins] {
      if {[get_property $pin slew_max] > $limit} {
        dict lappend slow_sinks [[db_net $pin] getName] $pin
      }
    }
    if {[dict size $slow_sinks] == 0} {
      break
    }
    set groups [concat {*}[lmap pins [dict values $slow_sinks] {neighbours $pins 100}]]
    foreach group $groups {
      buffer_loads $group sg13g2_buf_8 clock_slew
    }
    puts "cts: slew pass $pass, [llength $groups] buffers on [dict size $slow_sinks] clock nets above $limit ns"
    detailed_placement
    refresh_network
  }
}

proc report_clock_slew {limit} {
  set worst 0.0
  set count 0
  foreach pin [clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr count
    }
  }
  puts [format "cts: %d clock pins above %.3f ns, largest slew %.3f ns" $count $limit $worst]
}

set slew_limit 0.12
repair_clock_slew $slew_limit
report_clock_slew $slew_limit

# Late sinks of the small clocks
# The reset synchronizers of pclk and dclk_div sit beside the reset control
# in the spine, up to 1 mm from the rest of their registers, and the tree
# builder reaches them from a leaf with a long wire. Each such group gets a
# leaf of its own, fed from its tree's root net by repeaters, and is
# delayed to its clock's mean in the branch balance below.
proc clock_registers {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

set late_groups {}
foreach {clock root} [list pclk [dict get $mux_roots pclk] dclk_div dclk_core] {
  set pins [clock_registers $clock]
  set limit [expr {[mean [arrivals $pins]] + 0.15}]
  set late [lmap pin $pins {expr {[get_property $pin arrival_max_rise] > $limit ? $pin : [continue]}}]
  foreach group [neighbours $late 150] {
    lappend late_groups $clock $root $group
  }
  puts "cts: $clock [llength $late] late registers moved to leaves of their own"
}

foreach {clock root group} $late_groups {
  foreach pin $group {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets $root] $pin
  }
}
estimate_parasitics -placement

set late_leaves {}
foreach {clock root group} $late_groups {
  set root_location [pin_location [sta::sta_to_db_pin [get_pins -of_objects [get_nets $root] -filter "direction == output"]]]
  lappend late_leaves $clock [add_route clock_leaf_$clock $group $root_location [centroid $group] 380] $group
}
detailed_placement
estimate_parasitics -placement

repair_clock_slew $slew_limit
report_branches

# Branch balance
# The free tree and the gated trees are built apart, so the earlier branches
# are delayed to the mean of the latest one. The delay cells go in front of
# each tree's root buffer, not at the hub, because a lighter hub net made
# every branch about 0.1 ns earlier and left the delayed ones late.
proc delay_branch {input sinks target} {
  set stages 0
  while {$stages < 12} {
    set gap [expr {$target - [mean [arrivals $sinks]]}]
    if {$gap < 0.06} {
      break
    }
    set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -load_pins $input -location [pin_location [sta::sta_to_db_pin [lindex $input 0]]] \
      -buffer_name clock_delay -net_name clock_delay_net
    set input [stage_input [lindex $input 0]]
    incr stages
  }
  return $stages
}

set branch_target 0.0
foreach pins [concat [dict values $gated_sinks] [dict values $channel_sinks]] {
  set branch_target [expr {max($branch_target, [mean [arrivals $pins]])}]
}
proc tree_root {branch} {
  set pins [get_pins -of_objects [get_nets [dict get $::branch_nets $branch]] -filter "direction == input"]
  return [lmap pin $pins {expr {[get_property [get_cells -of_objects $pin] is_memory] ? [continue] : $pin}}]
}

set delays 0
dict for {branch pins} [dict merge $gated_sinks $channel_sinks] {
  incr delays [delay_branch [tree_root $branch] $pins $branch_target]
}
puts [format "cts: branches delayed to %.3f ns with %d cells" $branch_target $delays]
detailed_placement
estimate_parasitics -placement

# Divided clock
# The divider's clock is delayed until the dclk_div registers land on the
# mean of the clk registers, so the crossing between them has no skew. The
# timer does not update a generated clock's latency after a stage is added
# in front of its divider (twelve stages went in for a 0.35 ns gap), so the
# gap is measured once and the stages are counted at the divider's clock
# pin, which the dclk_div registers follow.
set clock_mean [mean [dict get [register_latencies] clk]]
set divider_gap [expr {$clock_mean - [mean [arrivals $divided_sinks]]}]
set divider_start [get_property $divider_pin arrival_max_rise]
set delays 0
while {$delays < 12} {
  set left [expr {$divider_gap - ([get_property $divider_pin arrival_max_rise] - $divider_start)}]
  if {$left < 0.06} {
    break
  }
  set cell [expr {$left > 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
  insert_buffer -buffer_cell $cell -load_pins $divider_input \
    -location [pin_location [sta::sta_to_db_pin [lindex $divider_input 0]]] \
    -buffer_name clock_delay -net_name clock_delay_net
  set divider_input [stage_input [lindex $divider_input 0]]
  incr delays
}
puts [format "cts: divider delayed by %.3f ns with %d cells, for a gap of %.3f ns to the clk mean of %.3f ns" \
  [expr {[get_property $divider_pin arrival_max_rise] - $divider_start}] $delays $divider_gap $clock_mean]
detailed_placement
estimate_parasitics -placement

foreach {clock input pins} $late_leaves {
  set others [lmap pin [clock_registers $clock] {expr {$pin in $pins ? [continue] : $pin}}]
  set delays [delay_branch $input $pins [mean [arrivals $others]]]
  puts "cts: $clock leaf of [llength $pins] registers delayed with $delays cells"
}
detailed_placement
estimate_parasitics -placement

# Late registers
# A register that the tree reaches through a long leaf wire and a slew
# buffer comes up to 0.25 ns after the clk mean. Each group of them is taken
# off its leaf and reached by repeaters from the first net up its clock path
# that is early enough, and is then delayed to the mean. Only nets that an
# sg13g2_buf_8 or sg13g2_buf_16 drives with fewer than eight loads are
# taken, because a route head on a delay cell's output made a whole tree
# late.
proc feed_late_registers {clock margin} {
  set pins [lmap pin [clock_registers $clock] {expr {$pin eq $::divider_register_pin ? [continue] : $pin}}]
  set target [mean [arrivals $pins]]
  set late [dict create]
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] > $target + $margin} {
      dict lappend late [[db_net $pin] getName] $pin
    }
  }
  set feeds {}
  foreach group [concat {*}[lmap pins [dict values $late] {neighbours $pins 100}]] {
    lassign [centroid $group] x1 y1
    set net [db_net [lindex $group 0]]
    set source ""
    for {set level 0} {$level < 8} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set input_pin [get_pins [string map {/ \\/} [[$driver getInst] getName]]/A]
      set net [$input getNet]
      set source_driver [$net getFirstOutput]
      if {$source_driver eq "NULL" || ![regexp {^sg13g2_buf_(8|16)$} [[[$source_driver getInst] getMaster] getName]]
          || [llength [$net getITerms]] > 8} {
        continue
      }
      lassign [pin_location $source_driver] x0 y0
      set route [expr {0.2 + 0.0004 * (abs($x1 - $x0) + abs($y1 - $y0))}]
      if {[get_property $input_pin arrival_max_rise] + $route < $target + 0.02} {
        set source $net
        break
      }
    }
    if {$source eq ""} {
      continue
    }
    foreach pin $group {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $source
    }
    lappend feeds $group [list $x0 $y0]
  }
  estimate_parasitics -placement
  set routes {}
  foreach {group from} $feeds {
    lappend routes [add_route clock_late $group $from [centroid $group] 380] $group
  }
  detailed_placement
  estimate_parasitics -placement
  set delays 0
  foreach {input group} $routes {
    incr delays [delay_branch $input $group $target]
  }
  puts [format "cts: %d groups of late %s registers fed from earlier nets, %d delay cells" \
    [expr {[llength $routes] / 2}] $clock $delays]
}
feed_late_registers clk 0.1

# Early registers
# A register that its tree reaches well before the clk mean, such as one
# beside the tree's root, gets a buffer of its own with the early registers
# near it, and the check is repeated for those still early. The divider is
# clocked early on purpose and is left out.
proc delay_early_registers {clock margin} {
  set buffers 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [lmap pin [clock_registers $clock] {expr {$pin eq $::divider_register_pin ? [continue] : $pin}}]
    set limit [expr {[mean [arrivals $pins]] - $margin}]
    set early [dict create]
    foreach pin $pins {
      if {[get_property $pin arrival_max_rise] < $limit} {
        dict lappend early [[db_net $pin] getName] $pin
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    foreach group [concat {*}[lmap pins [dict values $early] {neighbours $pins 100}]] {
      buffer_loads $group sg13g2_buf_2 clock_early
      incr buffers
    }
    detailed_placement
    refresh_network
  }
  return $buffers
}
puts "cts: [delay_early_registers clk 0.1] buffers on early clk registers"
detailed_placement
estimate_parasitics -placement
report_branches
report_latencies balance

# SRAM clock tap
# The SRAM inputs need about 1.0 ns of hold at the slow corner, so their clock
# pins are clocked 0.7 ns ahead of the core registers' mean. Each SRAM gets
# a strong buffer of its own beside its clock pins, because one weak buffer
# for two SRAMs gave 1.3 ns of slew there, which doubles the SRAM's hold time.
# Delay cells and buffers ahead of it then bring the pins near the target.
set sram_lead 0.7
set target [expr {[mean [dict get [register_latencies] clk]] - $sram_lead}]
set taps 0
foreach sram [get_cells -filter "is_memory" *] {
  set pins [get_pins -of_objects $sram -filter "lib_pin_name =~ *CLK && direction == input"]
  set net [get_nets -of_objects [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] {
    set other [get_nets -of_objects $pin]
    if {[get_full_name $other] ne [get_full_name $net]} {
      disconnect_pin $other $pin
      connect_pin $net $pin
      estimate_parasitics -placement
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -location [pin_location [sta::sta_to_db_pin [lindex $pins 0]]] \
    -buffer_name sram_tap_$taps -net_name sram_clock_$taps
  set stage_input [stage_input [lindex $pins 0]]
  incr taps
  for {set stage 0} {$stage < 12} {incr stage} {
    set gap [expr {$target - [mean [arrivals $pins]]}]
    if {$gap < 0.08} {
      break
    }
    set cell [expr {$gap > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $stage_input -location [pin_location [sta::sta_to_db_pin $stage_input]] \
      -buffer_name sram_tap_$taps -net_name sram_clock_$taps
    set stage_input [stage_input $stage_input]
    incr taps
  }
}
puts [format "cts: SRAM tap target %.3f ns, %d buffers added" $target $taps]

detailed_placement
estimate_parasitics -placement
report_latencies tap
repair_clock_slew $slew_limit
report_clock_slew $slew_limit

# Clock fanout
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    puts "cts: clock net [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    incr wide
  }
}
puts "cts: $wide clock nets above the fanout limit of 8"

# Unloaded clock buffers
# Moving late registers to earlier nets can leave a slew buffer of an
# earlier pass with no load. Such buffers, and any chain that fed only them,
# are removed.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set unloaded {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1
          && [llength [$net getBTerms]] == 0} {
        lappend unloaded $inst $net
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach {inst net} $unloaded {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
puts "cts: [remove_unloaded_clock_buffers] clock buffers without a load removed"
refresh_network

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
report_branches
report_clock_slew $slew_limit
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build_dir/8_cts.odb
