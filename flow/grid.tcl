# -----------------------------------------------------------------------------
# grid.tcl : core ring, straps and SRAM grids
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
# Straps stop at the clear corner's routing blockage.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 \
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

# Pad joints
# Each core supply pad is joined to its ring by a 20 um strap. The VDD ring
# is the outer one. VDD joints run on TopMetal2 to the pad's TopMetal2 pin.
# VSS joints cross the VDD ring on the other top layer (TopMetal2 east and
# west, TopMetal1 north and south) and reach the pad's TopMetal1 bus. Depths
# count from the pad's inner edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top_via [$tech findVia TopVia2EWNS]
set um [ord::microns_to_dbu 1.0]

proc ring_segment {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  set length 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set outside [switch $side {
        east  {expr {[$box xMin] > [$core xMax]}}
        west  {expr {[$box xMax] < [$core xMin]}}
        north {expr {[$box yMin] > [$core yMax]}}
        south {expr {[$box yMax] < [$core yMin]}}
      }]
      set size [expr {max([$box getDX], [$box getDY])}]
      if {$outside && $size > $length} {
        set length $size
        set best [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $best
}

# TopVia2 cuts of a net
proc top_via_cuts {net} {
  set cuts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopVia2"} {
          lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# Row start on the TopVia2 pitch
proc first_cut {low high reference} {
  set cut [ord::microns_to_dbu 0.9]
  set pitch [ord::microns_to_dbu 1.96]
  if {$reference ne ""} {
    return [expr {$reference - ($reference - $low) / $pitch * $pitch}]
  }
  set count [expr {($high - $low - $cut) / $pitch + 1}]
  set start [expr {$low + ($high - $low - $cut - ($count - 1) * $pitch) / 2}]
  set grid [$::tech getManufacturingGrid]
  return [expr {$start / $grid * $grid}]
}

# pdngen has already put TopVia2 arrays where the straps cross the ring, and
# cuts laid over them merge or stand closer than 1.06 um (TV2.a, TV2.b). The
# joint's cuts are kept in step with the cuts found there, and a site too
# close to one of them is skipped.
proc via_array {wire x0 y0 x1 y1} {
  set cut [ord::microns_to_dbu 0.9]
  set pitch [ord::microns_to_dbu 1.96]
  set space [expr {$pitch - $cut}]
  set enclosure [ord::microns_to_dbu 0.5]
  set left   [expr {$x0 + $enclosure}]
  set bottom [expr {$y0 + $enclosure}]
  set right  [expr {$x1 - $enclosure}]
  set top    [expr {$y1 - $enclosure}]
  set net [[$wire getNet] getName]

  set near {}
  foreach box $::cuts($net) {
    lassign $box cx0 cy0 cx1 cy1
    if {$cx1 + $space > $left && $cx0 - $space < $right && $cy1 + $space > $bottom && $cy0 - $space < $top} {
      lappend near $box
    }
  }
  lassign [lindex $near 0] reference_x reference_y

  set placed 0
  for {set x [first_cut $left $right $reference_x]} {$x + $cut <= $right} {incr x $pitch} {
    for {set y [first_cut $bottom $top $reference_y]} {$y + $cut <= $top} {incr y $pitch} {
      set free 1
      foreach box $near {
        lassign $box cx0 cy0 cx1 cy1
        set dx [expr {max(0, $cx0 - $x - $cut, $x - $cx1)}]
        set dy [expr {max(0, $cy0 - $y - $cut, $y - $cy1)}]
        if {$dx * $dx + $dy * $dy < $space * $space} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $wire $::top_via [expr {$x + $cut / 2}] [expr {$y + $cut / 2}] STRIPE
        lappend ::cuts($net) [list $x $y [expr {$x + $cut}] [expr {$y + $cut}]]
        incr placed
      }
    }
  }
  return $placed
}

# The straps of one supply run out to its ring across the other supply's
# joints, so a joint keeps only the widest part of its width that stays 2 um
# clear of the other supply's shapes on its layer.
proc clear_joint {joint net layer side} {
  lassign $joint x0 y0 x1 y1
  set across [expr {$side eq "north" || $side eq "south"}]
  set low  [expr {$across ? $x0 : $y0}]
  set high [expr {$across ? $x1 : $y1}]
  set gap [ord::microns_to_dbu 2.0]
  set other [[ord::get_db_block] findNet [expr {[$net getName] eq "VSS" ? "VDD" : "VSS"}]]
  set blocked {}
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMax] + $gap <= $x0 || [$box xMin] - $gap >= $x1 ||
          [$box yMax] + $gap <= $y0 || [$box yMin] - $gap >= $y1} {
        continue
      }
      if {$across} {
        lappend blocked [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
      } else {
        lappend blocked [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
      }
    }
  }
  set best [list $low $low]
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  lassign $best low high
  if {$across} {
    return [list $low $y0 $high $y1]
  }
  return [list $x0 $low $x1 $high]
}

set cuts(VDD) [top_via_cuts [$block findNet VDD]]
set cuts(VSS) [top_via_cuts [$block findNet VSS]]
set joints 0
set vias 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set depth {0 36}
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
    set depth {4 18}
  } else {
    continue
  }
  set pad [$inst getBBox]
  if {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } else {
    set side south
  }
  lassign [ring_segment $net $side] ring_layer rx0 ry0 rx1 ry1
  set half [expr {10 * $um}]
  set near [expr {[lindex $depth 0] * $um}]
  set far  [expr {[lindex $depth 1] * $um}]
  switch $side {
    east {
      set center [expr {([$pad yMin] + [$pad yMax]) / 2}]
      set joint [list $rx0 [expr {$center - $half}] [expr {[$pad xMin] + $far}] [expr {$center + $half}]]
      set landing [list [expr {[$pad xMin] + $near}] [lindex $joint 1] [lindex $joint 2] [lindex $joint 3]]
    }
    west {
      set center [expr {([$pad yMin] + [$pad yMax]) / 2}]
      set joint [list [expr {[$pad xMax] - $far}] [expr {$center - $half}] $rx1 [expr {$center + $half}]]
      set landing [list [lindex $joint 0] [lindex $joint 1] [expr {[$pad xMax] - $near}] [lindex $joint 3]]
    }
    north {
      set center [expr {([$pad xMin] + [$pad xMax]) / 2}]
      set joint [list [expr {$center - $half}] $ry0 [expr {$center + $half}] [expr {[$pad yMin] + $far}]]
      set landing [list [lindex $joint 0] [expr {[$pad yMin] + $near}] [lindex $joint 2] [lindex $joint 3]]
    }
    south {
      set center [expr {([$pad xMin] + [$pad xMax]) / 2}]
      set joint [list [expr {$center - $half}] [expr {[$pad yMax] - $far}] [expr {$center + $half}] $ry1]
      set landing [list [lindex $joint 0] [lindex $joint 1] [lindex $joint 2] [expr {[$pad yMax] - $near}]]
    }
  }
  if {[$net getName] eq "VSS" && ($side eq "north" || $side eq "south")} {
    set joint_layer TopMetal1
  } else {
    set joint_layer TopMetal2
  }
  set joint [clear_joint $joint $net $joint_layer $side]
  lassign $joint jx0 jy0 jx1 jy1
  lassign $landing lx0 ly0 lx1 ly1
  set landing [list [expr {max($lx0, $jx0)}] [expr {max($ly0, $jy0)}] [expr {min($lx1, $jx1)}] \
    [expr {min($ly1, $jy1)}]]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $joint_layer] {*}$joint STRIPE
  if {$ring_layer ne $joint_layer} {
    lassign $joint jx0 jy0 jx1 jy1
    incr vias [via_array $wire [expr {max($jx0, $rx0)}] [expr {max($jy0, $ry0)}] [expr {min($jx1, $rx1)}] \
      [expr {min($jy1, $ry1)}]]
  }
  if {[$net getName] eq "VSS" && $joint_layer eq "TopMetal2"} {
    incr vias [via_array $wire {*}$landing]
  }
  incr joints
}
puts "grid: $joints pad joints, $vias joint vias"
global_connect

write_db $build_dir/4_grid.odb
