# -----------------------------------------------------------------------------
# sram_diodes.tcl : antenna diodes beside the SRAM inputs
# -----------------------------------------------------------------------------
# Sourced by global_route.tcl before global routing. The router's
# antenna check leaves out the SRAM's own pin metal, which the macro LEF
# gives as partial metal area (up to 10.6 um2 of Metal2 on an address pin),
# and two inputs of u_line0 stood over the kit's ratio in the fifth layout.
# Each SRAM input that a cell drives therefore gets a diode of its own,
# placed beside the pin. Inputs on tie cells and pads are protected by their
# driver.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set supplies [list [$block findNet VDD] [$block findNet VSS]]
set diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || ![string match *u_macro [$sram getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [[[$term getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver] || [string match sg13g2_IOPad* $driver]} {
      continue
    }

    # Below the macro's bottom edge, where its pins are, or above the top
    lassign [$iterm getAvgXY] found x y
    set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
    set y [expr {$below ? [$box yMin] - [ord::microns_to_dbu 12.0] : [$box yMax] + [ord::microns_to_dbu 8.0]}]
    set diode [odb::dbInst_create $block $diode_master \
      [format "sram_diode_%s_%s" [string map {. _} [$sram getName]] [regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    foreach pin {VDD VSS} supply $supplies {
      [$diode findITerm $pin] connect $supply
    }
    incr diodes
  }
}
puts "sram_diodes: $diodes diodes beside SRAM inputs"
