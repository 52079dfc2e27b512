# -----------------------------------------------------------------------------
# grid.tcl : core ring, straps, SRAM grids and pad joints
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps stop at the clear corner's routing blockage. TopMetal1 straps
# alternate VDD and VSS every 18.9 um, which halves both a rail's run to its
# via stack and the current that each SRAM strap crossing takes near a pad.
# The Metal1 rails end at the core's edge. Tied into the ring, a rail beside a
# pad carried current from the ring along the row to cells well inside.
# The rings stand 6 um apart, since TopMetal2 lines wider than 5 um need 5 um
# of space over a run of more than 50 um (the kit's rule TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 37.8 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids
# Metal5 straps cross the SRAM's upright Metal4 supply pins (VDD! in the
# periphery, VDDARRAY! over the array, VSS! throughout) every 12 um.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Pad joints
# -----------------------------------------------------------------------------
# Each core supply pad is joined to its own ring across the width of its
# supply pin, in fingers kept 6 um clear of the other supply's shapes (TM2.bR).
# No finger is wider than 25 um and fingers stand 6 um apart, because top
# metal wider than 30 um needs slits (Slt.c), and a gap never cuts one of the
# net's own straps. The VDD ring is the outer one. VDD joints run on
# TopMetal2 to the pad's TopMetal2 pin (23.5 to 38.5 um deep). VSS joints
# cross the VDD ring on the other top layer (TopMetal2 east and west,
# TopMetal1 north and south) and reach the pad's TopMetal1 bus (2 to 20 um
# deep). Depths count from the pad's inner edge. A full TopVia2 array joins a
# finger to a ring on the other layer, and a TopMetal2 finger to the bus.
# Each array is one via, so the current density check shares its current over
# all of its cuts.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set um    [ord::microns_to_dbu 1.0]

set clearance   [expr {6 * $um}]
set min_finger  [expr {5 * $um}]
set max_finger  [expr {25 * $um}]
set finger_gap  [expr {6 * $um}]
set grid        [$tech getManufacturingGrid]
set strap_limit [expr {12 * $um}]
set cut         [expr {round(0.9 * $um)}]
set cut_pitch   [expr {round(1.96 * $um)}]
set cut_space   [expr {$cut_pitch - $cut}]
set enclosure   [expr {round(0.55 * $um)}]

# Pin spans across the pad (from its side) and depths
set pin_span(VDD)  [list [expr {round(7.5 * $um)}] [expr {round(72.5 * $um)}]]
set pin_span(VSS)  [list 0 [expr {80 * $um}]]
set pin_depth(VDD) [list [expr {round(23.5 * $um)}] [expr {round(38.5 * $um)}]]
set pin_depth(VSS) [list [expr {2 * $um}] [expr {20 * $um}]]

# Box of a joint part in pad terms: across the side from a0 to a1, and from
# depth d0 to d1 (negative towards the core)
proc side_box {side pad a0 a1 d0 d1} {
  switch $side {
    south {return [list $a0 [expr {[$pad yMax] - $d1}] $a1 [expr {[$pad yMax] - $d0}]]}
    north {return [list $a0 [expr {[$pad yMin] + $d0}] $a1 [expr {[$pad yMin] + $d1}]]}
    west  {return [list [expr {[$pad xMax] - $d1}] $a0 [expr {[$pad xMax] - $d0}] $a1]}
    east  {return [list [expr {[$pad xMin] + $d0}] $a0 [expr {[$pad xMin] + $d1}] $a1]}
  }
}

proc across {side box} {
  lassign $box x0 y0 x1 y1
  if {$side eq "north" || $side eq "south"} {
    return [list $x0 $x1]
  }
  return [list $y0 $y1]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] \
    [expr {min($ay1, $by1)}]]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc meets {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Wires of a net on a layer that meet a box
proc net_wires {net layer box} {
  set found {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[meets $shape_box $box]} {
        lappend found $shape_box
      }
    }
  }
  return $found
}

# Ring of a net on one side, outside the core
proc ring_box {net side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set outside [switch $side {
        east  {expr {[$shape xMin] > [$core xMax] && [$shape getDY] > [$shape getDX]}}
        west  {expr {[$shape xMax] < [$core xMin] && [$shape getDY] > [$shape getDX]}}
        north {expr {[$shape yMin] > [$core yMax] && [$shape getDX] > [$shape getDY]}}
        south {expr {[$shape yMax] < [$core yMin] && [$shape getDX] > [$shape getDY]}}
      }]
      if {$outside} {
        return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  error "grid: no $side ring for [$net getName]"
}

# Free spans of low to high, less the blocked intervals
proc free_spans {low high blocked} {
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start} {
    lappend spans [list $start $high]
  }
  return [lmap span $spans {
    if {[lindex $span 1] - [lindex $span 0] < $::min_finger} continue
    set span
  }]
}

# Fingers across low to high, none wider than max_finger, with gaps that
# miss every interval in keep
proc finger_spans {low high keep} {
  set count [expr {int(ceil(double($high - $low + $::finger_gap) / ($::max_finger + $::finger_gap)))}]
  while {1} {
    set width [expr {($high - $low - ($count - 1) * $::finger_gap) / $count / $::grid * $::grid}]
    set spans {}
    set start $low
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {$start + $width}]
      foreach interval [lsort -integer -index 0 $keep] {
        lassign $interval from to
        if {$gap < $to && $gap + $::finger_gap > $from} {
          set gap [expr {$from - $::finger_gap}]
        }
      }
      if {$gap - $start < $::min_finger} {
        set spans {}
        break
      }
      lappend spans [list $start $gap]
      set start [expr {$gap + $::finger_gap}]
    }
    if {[llength $spans] == $count - 1 && $high - $start <= $::max_finger} {
      lappend spans [list $start $high]
      return $spans
    }
    incr count
    if {$count > 16} {
      error "grid: no fingers across $low to $high"
    }
  }
}

# One TopVia2 array via for each size, 1.96 um cut pitch as pdngen's own
proc array_via {rows columns} {
  set block [ord::get_db_block]
  set name "TopVia2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing $::cut_space
  $params setYCutSpacing $::cut_space
  $params setXBottomEnclosure $::enclosure
  $params setYBottomEnclosure $::enclosure
  $params setXTopEnclosure $::enclosure
  $params setYTopEnclosure $::enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# TopVia2 vias of a net that meet a box
proc net_top_vias {net box} {
  set found {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[meets [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $box]} {
        lappend found $shape
      }
    }
  }
  return $found
}

# Full TopVia2 array over a region. pdngen's own vias of the net inside it
# give way to the array, and one that only reaches into it trims the region.
proc region_array {wire region side} {
  set net [$wire getNet]
  foreach shape [net_top_vias $net [grow $region $::cut_space]] {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[overlap $box $region] eq $box} {
      odb::dbSBox_destroy $shape
      continue
    }
    lassign $region x0 y0 x1 y1
    lassign [grow $box $::cut_space] bx0 by0 bx1 by1
    if {$side eq "north" || $side eq "south"} {
      if {$bx0 - $x0 > $x1 - $bx1} {set x1 [expr {min($x1, $bx0)}]} else {set x0 [expr {max($x0, $bx1)}]}
    } else {
      if {$by0 - $y0 > $y1 - $by1} {set y1 [expr {min($y1, $by0)}]} else {set y0 [expr {max($y0, $by1)}]}
    }
    set region [list $x0 $y0 $x1 $y1]
  }

  lassign $region x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  set rows    [expr {($y1 - $y0 - 2 * $::enclosure - $::cut) / $::cut_pitch + 1}]
  if {$rows < 1 || $columns < 1} {
    return 0
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {($x0 + $x1) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1) / 2 / $grid * $grid}]
  odb::dbSBox_create $wire [array_via $rows $columns] $x $y STRIPE
  return [expr {$rows * $columns}]
}

set core [$block getCoreArea]
set joints 0
set fingers 0
set cuts 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set name VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set name VSS
  } else {
    continue
  }
  set net   [$block findNet $name]
  set other [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
  set pad   [$inst getBBox]
  if {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } else {
    set side south
  }
  set layer [expr {$name eq "VSS" && ($side eq "north" || $side eq "south") ? "TopMetal1" : "TopMetal2"}]

  # Joint extent, from the ring's core side to the pin's far edge
  set ring [ring_box $net $side]
  set ring_layer [lindex $ring 0]
  set ring [lrange $ring 1 end]
  set pad_low [lindex [across $side [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]] 0]
  lassign $pin_span($name) span_low span_high
  set span_low  [expr {$pad_low + $span_low}]
  set span_high [expr {$pad_low + $span_high}]
  set reach [switch $side {
    south {expr {[$pad yMax] - [lindex $ring 3]}}
    north {expr {[lindex $ring 1] - [$pad yMin]}}
    west  {expr {[$pad xMax] - [lindex $ring 2]}}
    east  {expr {[lindex $ring 0] - [$pad xMin]}}
  }]
  set far [lindex $pin_depth($name) 1]
  set extent [side_box $side $pad $span_low $span_high $reach $far]

  # Fingers clear of the other supply
  set blocked {}
  foreach box [net_wires $other $layer [grow $extent $clearance]] {
    lassign [across $side $box] low high
    lappend blocked [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach span [free_spans $span_low $span_high $blocked] {
    lassign $span low high

    # The part outside the pad takes in the net's own straps that it touches
    set zone [side_box $side $pad $low $high $reach 0]
    set outer_low $low
    set outer_high $high
    set keep {}
    foreach box [net_wires $net $layer [grow $zone $clearance]] {
      lassign [across $side $box] box_low box_high
      if {$box_high - $box_low > $strap_limit} {
        continue
      }
      lappend keep [list $box_low $box_high]
      if {$box_low < $low && $box_high > $low - $clearance} {
        set outer_low [expr {min($outer_low, $box_low)}]
      }
      if {$box_high > $high && $box_low < $high + $clearance} {
        set outer_high [expr {max($outer_high, $box_high)}]
      }
    }
    foreach interval $blocked {
      lassign $interval from to
      if {$from < $low && $to > $outer_low} {
        set outer_low $low
      }
      if {$to > $high && $from < $outer_high} {
        set outer_high $high
      }
    }
    foreach finger [finger_spans $outer_low $outer_high $keep] {
      lassign $finger finger_low finger_high
      set zone [side_box $side $pad $finger_low $finger_high $reach 0]
      odb::dbSBox_create $wire [$tech findLayer $layer] {*}$zone STRIPE
      set pin_low  [expr {max($finger_low, $low)}]
      set pin_high [expr {min($finger_high, $high)}]
      if {$pin_high - $pin_low >= $min_finger} {
        odb::dbSBox_create $wire [$tech findLayer $layer] {*}[side_box $side $pad $pin_low $pin_high 0 $far] STRIPE
      }

      # Arrays at the ring and on the pad's bus
      if {$ring_layer ne $layer} {
        incr cuts [region_array $wire [overlap $zone $ring] $side]
      }
      if {$name eq "VSS" && $layer eq "TopMetal2" && $pin_high - $pin_low >= $min_finger} {
        incr cuts [region_array $wire [side_box $side $pad $pin_low $pin_high {*}$pin_depth(VSS)] $side]
      }
      incr fingers
    }
  }
  incr joints
}
puts "grid: $joints pad joints, $fingers fingers, $cuts joint cuts"
global_connect

write_db $build_dir/4_grid.odb
