# -----------------------------------------------------------------------------
# picture.tcl : outlines of a stage database for the layout picture
# -----------------------------------------------------------------------------
read_db $::env(FLOW_BUILD)/$::env(FLOW_ODB)
set block [ord::get_db_block]
set out [open $::env(FLOW_SHAPES) w]

proc put {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put $out die [$block getDieArea]
put $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put $out sram [$inst getBBox]
  } elseif {[$master isCore]} {
    put $out cell [$inst getBBox]
  } else {
    put $out pad [$inst getBBox]
  }
}
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
    put $out corner $box
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        put $out grid $box
      }
    }
  }
}
close $out
