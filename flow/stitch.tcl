# -----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placement
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 6_placed.odb

set block [ord::get_db_block]
set chain_count 16
set strip_width [ord::microns_to_dbu 40.0]

proc flop_data_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Synchronizer units
# A synchronizer's first stage is followed in its chain by the stage that it
# feeds, so that no chain ends on a first stage and the first stage drives
# only the next flop.
set follower [dict create]
foreach inst $flops {
  if {[string match *first_stage* [$inst getName]]} {
    set loads [flop_data_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1} {
      error "stitch: [$inst getName] feeds [llength $loads] flops"
    }
    dict set follower $inst [lindex $loads 0]
  }
}
set followers [dict values $follower]

# Clock of every flop
set domain [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == CLK"] {
  set clocks [get_property $pin clocks]
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  dict set domain $name [expr {[llength $clocks] > 0 ? [get_full_name [lindex $clocks 0]] : "none"}]
}

set units {}
set pixel_units {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set unit [list $inst]
  set last $inst
  while {[dict exists $follower $last]} {
    set last [dict get $follower $last]
    lappend unit $last
  }
  lassign [$inst getLocation] x y
  if {[dict get $domain [string map {\\ ""} [$inst getName]]] eq "pclk"} {
    lappend pixel_units [list $x $y $unit]
  } else {
    lappend units [list $x $y $unit]
  }
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Chain heads
# Every chain starts on pixel clock flops, because the scan input is a pixel
# bus pin and its path then stays within pclk in mission mode. The pixel
# clock flops are shared out by height, sixteen groups in west to east order.
set pixel_units [lsort -integer -index 1 $pixel_units]
set pixel_total [unit_flops $pixel_units]
set heads {}
set group {}
set chain 0
foreach unit $pixel_units {
  lappend group $unit
  if {[unit_flops [concat {*}$heads $group]] * $chain_count >= $pixel_total * ($chain + 1) && $chain < $chain_count - 1} {
    lappend heads [lsort -integer -index 0 $group]
    set group {}
    incr chain
  }
}
lappend heads [lsort -integer -index 0 $group]

# Chains
# The other flops are cut into 16 bands from south to north, sized so that
# every chain has the same length with its head, and each band is walked from
# west to east in 40 um strips, up and down in turn. Chain i runs from
# pix_data[i] on the west side to dep_data[i] on the east, and the pads of
# both buses rise with the bit index.
set units [lsort -integer -index 1 $units]
set total [llength $flops]
set chains {}
set band {}
set chain 0
set placed [unit_flops [lindex $heads 0]]
foreach unit $units {
  lappend band $unit
  incr placed [llength [lindex $unit 2]]
  if {$placed * $chain_count >= $total * ($chain + 1) && $chain < $chain_count - 1} {
    lappend chains $band
    set band {}
    incr chain
    incr placed [unit_flops [lindex $heads $chain]]
  }
}
lappend chains $band

# Clock boundaries in a chain
# A chain link between two clocks that mission mode does not relate (pclk,
# sck and the divided depth clock) is still timed there, because the scan
# data pin's checks do not depend on scan_en, and such a link left a hold
# miss of 4.6 ns between sck and dclk_div that no delay could mend. Where a
# unit would follow one of another such clock, the next unit of clk is moved
# in between. Links to and from clk are bounded by the crossing constraints.
proc unit_clock {members} {
  return [dict get $::domain [string map {\\ ""} [[lindex $members 0] getName]]]
}

proc clocks_clash {from to} {
  return [expr {$from ne $to && $from ni {clk none} && $to ni {clk none}}]
}

proc separate_clocks {sequence} {
  for {set k 0} {$k < [llength $sequence] - 1} {incr k} {
    set from [unit_clock [lrange [lindex $sequence $k] end end]]
    set to [unit_clock [lindex $sequence $k+1]]
    if {![clocks_clash $from $to]} {
      continue
    }
    for {set m [expr {$k + 2}]} {$m < [llength $sequence]} {incr m} {
      set unit [lindex $sequence $m]
      if {[unit_clock $unit] eq "clk" && [unit_clock [lrange $unit end end]] eq "clk"} {
        break
      }
    }
    if {$m == [llength $sequence]} {
      error "stitch: no clk unit left to part $from from $to"
    }
    set sequence [linsert [lreplace $sequence $m $m] [expr {$k + 1}] $unit]
    incr ::separated
  }
  return $sequence
}

set separated 0
set orders {}
set chain 0
foreach band $chains {
  set keyed {}
  foreach unit $band {
    lassign $unit x y members
    set strip [expr {$x / $strip_width}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $members]
  }
  set sequence {}
  foreach unit [lindex $heads $chain] {
    lappend sequence [lindex $unit 2]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lindex $unit 2]
  }
  lappend orders [concat {*}[separate_clocks $sequence]]
  incr chain
}

# Connections
# The supply nets are dont_touch, which would stop the removal of a tie cell.
puts "stitch: $separated units moved to part unrelated clocks"

set tie_cells 0
set supplies [list [$block findNet VDD] [$block findNet VSS]]
foreach net $supplies {
  $net setDoNotTouch 0
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Chain i shifts in on pix_data\[i\] at position 0 and out on dep_data\[i\]."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  # A buffer of its own takes each scan input off the pad net, so that hold
  # repair in shift mode delays the chain alone and not the pixel bus.
  set pad_net [[[$block findInst u_pad_pix_data_$chain.u_cell] findITerm p2c] getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation {*}[[lindex $order 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $pad_net
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$buffer findITerm X] connect $previous
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${chain}_$position]
      $output connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ ""} [$inst getName]]"
    incr position
  }

  # The multiplexer's scan input was tied low in the RTL.
  set mux [$block findInst "u_core.g_scan_mux\\\[$chain\\\].u_mux.u_cell"]
  set scan_input [$mux findITerm A1]
  set tie_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $previous
  foreach iterm [$tie_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$iterm getInst]
      incr tie_cells
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts [format "stitch: chain %2d, %d flops, %d on pclk, from %s to %s" $chain [llength $order] [unit_flops [lindex $heads $chain]] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file
foreach net $supplies {
  $net setDoNotTouch 1
}
puts "stitch: [llength $flops] flops in $chain_count chains, $tie_cells tie cells removed"

# Scan enable
# Every scan enable, the clock gates' test enables too, must reach back to the
# scan_en pad through buffers alone.
set enable_net [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
set enables 0
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_buf} $master] && $pin eq "A"} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    } elseif {$pin eq "SCE"} {
      incr enables
    }
  }
}
set expected [expr {[llength $flops] + [llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]]}]
puts "stitch: $enables scan enables on scan_en, $expected expected"
if {$enables != $expected} {
  error "stitch: scan enables off the scan_en pad"
}

global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/7_stitched.odb
