# -----------------------------------------------------------------------------
# bad_floorplan.tcl : placed database with three floorplan faults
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

write_db $::env(FLOORPLAN_BAD)
