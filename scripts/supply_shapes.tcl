# -----------------------------------------------------------------------------
# supply_shapes.tcl : supply wires and vias of a database, in microns
# -----------------------------------------------------------------------------
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDefUnits])}]
set output [open $::env(SUPPLY_SHAPES) w]

proc microns {box} {
  global um
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# Cuts of a via
proc cut_count {via} {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

puts $output "die - - [microns [$block getDieArea]]"

foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        puts $output "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [cut_count $via] [microns $box]"
      } else {
        puts $output "wire $name [[$box getTechLayer] getName] [microns $box]"
      }
    }
  }
}

# Pad cells and bond pads, whose own metal is not in the database
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]} {
    puts $output "pad [$inst getName] - [microns [$inst getBBox]]"
  }
  # Fill cells carry only the rails, which the grid's own rail wires give.
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }

  # Supply pins of macros, pads and standard cells, where the grid meets
  # them. The analysis runs a cell's current in through its own pin metal
  # (a segment from the rail into a clock trunk buffer, sixth layout), which
  # is judged at that metal's width.
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        puts $output "pin $name [$layer getName] [microns $box]"
      }
    }
  }
}
close $output
