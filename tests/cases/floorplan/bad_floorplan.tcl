# -----------------------------------------------------------------------------
# bad_floorplan.tcl : placed database with four floorplan faults
# -----------------------------------------------------------------------------
read_db $::env(FLOORPLAN_GOOD)
set block [ord::get_db_block]
set core [$block getCoreArea]

# SRAM turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_line0.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}

# Cell moved into the clear corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
    break
  }
}

# Two pads swapped along the west side
set first [$block findInst u_pad_pix_data_0.u_cell]
set second [$block findInst u_pad_pix_data_1.u_cell]
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
lassign [$first getLocation] x0 y0
lassign [$second getLocation] x1 y1
$first setLocation $x1 $y1
$second setLocation $x0 $y0

# Unconnected inverters worth 4% of the core area, which take the utilisation
# over its limit of 52%
set inverter [[ord::get_db] findMaster sg13g2_inv_16]
set extra [expr {0.04 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra / ([$inverter getWidth] * double([$inverter getHeight]))))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $inverter bad_utilisation_$i
}

write_db $::env(FLOORPLAN_BAD)
