# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only ECOs
# -----------------------------------------------------------------------------
# Sourced by global_place.tcl after global placement. Each group holds the
# gates below with their inputs on the group's two tie cells and their
# outputs open, and one scan flop clocked from clk that the stitch step puts
# in a chain like any other.
set spare_cells {
  nand2_0 sg13g2_nand2_1 {A hi B hi}
  nand2_1 sg13g2_nand2_1 {A hi B hi}
  nor2_0  sg13g2_nor2_1  {A lo B lo}
  nor2_1  sg13g2_nor2_1  {A lo B lo}
  inv_0   sg13g2_inv_2   {A lo}
  inv_1   sg13g2_inv_2   {A lo}
  mux2_0  sg13g2_mux2_1  {A0 hi A1 hi S hi}
  buf_0   sg13g2_buf_8   {A lo}
  flop_0  sg13g2_sdfrbpq_1 {D lo RESET_B hi}
}

# Groups per unit, in the logic that an ECO would most likely touch
set spare_units {
  matcher       u_core.u_matcher.        26
  winner        u_core.u_matcher.u_winner. 8
  depth_output  u_core.u_depth_output.   4
  register_file u_core.u_register_file.  2
}

set block [ord::get_db_block]
set db [ord::get_db]

# Unit registers
# Flat synthesis names only registers by their unit, so each unit's
# registers stand for its area.
set unit_flops [dict create]
set clock_net ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_core.u_matcher.u_match_control.step_valid* $name]} {
    set clock_net [[$inst findITerm CLK] getNet]
  }
  foreach {unit prefix count} $spare_units {
    if {[string match $prefix* $name] && ($unit ne "matcher" || ![string match u_core.u_matcher.u_winner.* $name])} {
      dict lappend unit_flops $unit [$inst getLocation]
    }
  }
}
if {$clock_net eq ""} {
  error "spares: no clk register found in match_control"
}
set scan_enable [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]

# Anchors
# A unit's registers are cut into bands of equal count from south to north,
# and each band into pieces of equal count from west to east. A group goes to
# the median register of each piece, so groups follow the unit's density,
# and the legaliser later takes each cell to the nearest free site.
proc spare_anchors {locations count} {
  set bands [expr {max(1, int(round(sqrt($count))))}]
  set by_y [lsort -integer -index 1 $locations]
  set anchors {}
  set made 0
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $by_y] / $bands}]
    set last [expr {($band + 1) * [llength $by_y] / $bands - 1}]
    set pieces [expr {($count - $made) / ($bands - $band)}]
    set row [lsort -integer -index 0 [lrange $by_y $first $last]]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set middle [expr {int(($piece + 0.5) * [llength $row] / $pieces)}]
      lappend anchors [lindex $row $middle]
      incr made
    }
  }
  return $anchors
}

# Groups
# The supply nets are held dont_touch, which would refuse the new cells'
# supply pins, so they are released while the groups are made.
set supplies [list [$block findNet VDD] [$block findNet VSS]]
set supplies_held [lmap net $supplies {$net isDoNotTouch}]
foreach net $supplies {
  $net setDoNotTouch 0
}

proc spare_supplies {inst} {
  foreach pin {VDD VSS} net $::supplies {
    [$inst findITerm $pin] connect $net
  }
}

set spare_count 0
set group_count 0
foreach {unit prefix count} $spare_units {
  if {![dict exists $unit_flops $unit] || [llength [dict get $unit_flops $unit]] < $count} {
    error "spares: too few registers in $unit"
  }
  set group 0
  foreach anchor [spare_anchors [dict get $unit_flops $unit] $count] {
    lassign $anchor x y
    set base [format "spare_%s_%02d" $unit $group]
    foreach {level master pin} {hi sg13g2_tiehi L_HI lo sg13g2_tielo L_LO} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${base}_tie$level]
      spare_supplies $tie
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net($level) [odb::dbNet_create $block ${base}_$level]
      [$tie findITerm $pin] connect $tie_net($level)
    }
    foreach {cell master inputs} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${base}_$cell]
      spare_supplies $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach {input level} $inputs {
        [$inst findITerm $input] connect $tie_net($level)
      }
      if {[[$inst getMaster] isSequential]} {
        # Free for the clock tree builder, which stops on a dont_touch flop
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        set output [odb::dbNet_create $block ${base}_${cell}_q]
        [$inst findITerm Q] connect $output
        [$inst findITerm SCD] connect $output
      } else {
        $inst setDoNotTouch 1
      }
      incr spare_count
    }
    incr group
    incr group_count
  }
}
foreach net $supplies held $supplies_held {
  $net setDoNotTouch $held
}
puts "spares: $group_count groups, $spare_count spare cells and [expr {2 * $group_count}] tie cells"
