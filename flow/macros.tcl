# -----------------------------------------------------------------------------
# macros.tcl : SRAM columns, halos and the clear corner
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

proc macro_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] SRAMs match $name"
  }
  return [lindex $found 0]
}

# Positions snap to the site and row grid of the core, x inwards and y up, so
# that channels and gaps are never below their size.
proc place_sram {name x y orientation} {
  set x [expr {$::core_left + floor(($x - $::core_left) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$::core_bottom + ceil(($y - $::core_bottom) / 3.78 - 1e-6) * 3.78}]
  set inst [macro_instance $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}

# A facing pair: the lower SRAM mirrored with its pins up, the upper one in
# R0 with its pins down, and the channel between them for both pin rows.
proc place_pair {lower upper side y} {
  set width [ord::dbu_to_microns [[[macro_instance $lower] getMaster] getWidth]]
  set x [expr {$side eq "west" ? $::core_left : $::core_right - $width}]
  set top [place_sram $lower $x $y MX]
  return [place_sram $upper $x [expr {$top + $::channel}] R0]
}

# Columns
set channel  150.0
set pair_gap  20.0

set top [place_pair u_line0 u_line1 west $core_bottom]
set top [place_pair u_line2 u_line3 west [expr {$top + $pair_gap}]]
set acc_height [expr {2 * [ord::dbu_to_microns [[[macro_instance u_acc0] getMaster] getHeight]] + $channel + 2 * 3.78}]
set west_top [place_pair u_acc0 u_acc1 west [expr {$core_top - $acc_height}]]
if {$west_top > $core_top} {
  error "macros: the west column is taller than the core"
}

set top [place_pair u_best_left u_best_right east $core_bottom]
set top [place_pair u_acc2 u_acc3 east [expr {$top + $pair_gap}]]
set east_top [place_pair u_acc4 u_acc5 east [expr {$top + $pair_gap}]]

# Clear corner
set corner_size 300.0
set corner [list [expr {$core_right - $corner_size}] [expr {$core_top - $corner_size}] $core_right $core_top]
if {$east_top > [lindex $corner 1]} {
  error "macros: the east column reaches into the clear corner"
}
create_blockage -region $corner
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $corner {ord::microns_to_dbu $value}]
  }
}

# Halos
# Rows are cut under the SRAMs and within the halo around them, and in the
# clear corner, so no cell and no Metal1 rail lands there.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMax]] > [lindex $corner 1] &&
      [ord::dbu_to_microns [$box xMax]] > [lindex $corner 0]} {
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set site_width [$site getWidth]
    set sites [expr {int(([ord::microns_to_dbu [lindex $corner 0]] - [lindex $origin 0]) / $site_width)}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $site_width
    }
  }
}

write_db $build_dir/2_macros.odb
