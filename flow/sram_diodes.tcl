# -----------------------------------------------------------------------------
# sram_diodes.tcl : antenna diodes beside the SRAM inputs
# -----------------------------------------------------------------------------
# Sourced by global_route.tcl before global routing, and by eco.tcl after
# each repair step for the nets that the repair split or made. The router's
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
    # A pin whose net holds its own diode already keeps it. A net into
    # several SRAM pins has one diode for each of them.
    set name [format "sram_diode_%s_%s" [string map {. _} [$sram getName]] [regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]]
    set protected 0
    foreach term [$net getITerms] {
      if {[regexp "^${name}(_eco\\d+)?\$" [[$term getInst] getName]]} {
        set protected 1
      }
    }
    if {$protected} {
      continue
    }

    # Five rows beyond the halo at the pin's edge. In the first rows, among
    # the SRAM read registers, the diodes cost the global route estimate
    # 0.33 ns (-0.492 ns against -0.161 ns without diodes), and five rows out
    # 0.11 ns.
    lassign [$iterm getAvgXY] found x y
    set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
    set offset [ord::microns_to_dbu [expr {10.5 + 5 * 3.78}]]
    set y [expr {$below ? [$box yMin] - $offset - [ord::microns_to_dbu 3.78] : [$box yMax] + $offset}]
    # A pin whose first diode an ECO repair left on the driver's side of a
    # new buffer gets a second one, numbered.
    for {set number 1} {[$block findInst $name] ne "NULL"} {incr number} {
      set name [regsub {(_eco\d+)?$} $name "_eco$number"]
    }
    set diode [odb::dbInst_create $block $diode_master $name]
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
