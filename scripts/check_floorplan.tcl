# -----------------------------------------------------------------------------
# check_floorplan.tcl : utilisation, clear corner, pads, SRAMs, layers and scan
# -----------------------------------------------------------------------------
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1.0]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ---------------------------------------------------------------------------
# Utilisation
# ---------------------------------------------------------------------------
# Cells and SRAMs over the core, as the sign-off counts it. The core is sized
# for 52% once the clock tree and repair are in, so no stage may exceed it,
# and a figure ten points below means a core larger than the design needs.
# Fill cells (CORE_SPACER) are not counted, so that a routed and filled
# database reads the same figure as the sign-off.
set limit 52.0
set floor 42.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "utilisation: %.1f%% (limit %.0f%%, floor %.0f%%)" $utilisation $limit $floor]
if {$utilisation > $limit || $utilisation < $floor} {
  miss [format "utilisation %.1f%% outside %.0f%% to %.0f%%" $utilisation $floor $limit]
}

# ---------------------------------------------------------------------------
# Clear corner
# ---------------------------------------------------------------------------
set corner_size [expr {300 * $um}]
set cx0 [expr {[$core xMax] - $corner_size}]
set cy0 [expr {[$core yMax] - $corner_size}]
set cx1 [$core xMax]
set cy1 [$core yMax]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $cx0 && [$box yMin] <= $cy0 &&
      [$box xMax] >= $cx1 && [$box yMax] >= $cy1} {
    set blocked 1
  }
}
if {!$blocked} {
  miss "clear corner has no placement blockage"
}

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $cx0 && [$box yMin] <= $cy0 && [$box xMax] >= $cx1 && [$box yMax] >= $cy1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    miss "clear corner has no routing blockage on [$layer getName]"
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $cx0 $cy0 $cx1 $cy1]} {
    incr intruders
    if {$intruders <= 5} {
      miss "instance [$inst getName] in the clear corner"
    }
  }
}

set grid_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $cx0 $cy0 $cx1 $cy1]} {
        incr grid_shapes
      }
    }
  }
}
if {$grid_shapes > 0} {
  miss "$grid_shapes supply shapes in the clear corner"
}

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------
# The flow's setting and any signal wire in the database stay on Metal1 to
# Metal5, and no wire enters the clear corner.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set setting [open [file join [file dirname [info script]] .. flow common.tcl]]
set text [read $setting]
close $setting
if {![regexp -- {set_routing_layers -signal (\S+)-(\S+)} $text match lowest highest]} {
  miss "no signal routing layers in the flow settings"
} elseif {$lowest ni $allowed || $highest ni $allowed} {
  miss "signal routing layers $lowest-$highest reach beyond Metal1-Metal5"
}
puts "layers: flow routes signals on $lowest-$highest"

set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
      miss "net [$net getName] routed on [$layer getName]"
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
        miss "net [$net getName] routed through the clear corner"
        break
      }
    }
  }
}
puts "layers: $routed routed signal nets checked"

# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
# Side and order of every pad, south and north west to east, west and east
# south to north.
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names ${name}_$bit
  }
  return $names
}
set expected(west)  [concat vss_w0 vdd_w0 [bits pix_data 0 7] iovdd_w0 pclk pix_valid iovss_w0 \
  [bits pix_data 8 15]]
set expected(east)  [concat iovss_e0 iovdd_e0 [bits dep_data 0 7] vdd_e0 vss_e0 dclk dep_valid \
  iovss_e1 iovdd_e1 [bits dep_data 8 15]]
set expected(south) {vdd_s0 vss_s0 iovdd_s0 iovss_s0 clk rst_n sck spi_cs_n spi_mosi spi_miso
  test_mode scan_en iovdd_s1 iovss_s1 vdd_s1 vss_s1}
set expected(north) {vdd_n0 vss_n0 iovdd_n0 iovss_n0 vdd_n1 vss_n1}

foreach side {west east south north} {
  set found($side) {}
}
set pad_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pad_count
  if {![regexp {^u_pad_([a-z_0-9]+?)(\..*)?$} [$inst getName] match name]} {
    miss "pad [$inst getName] has no pad name"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    lappend found(west) [list [$box yMin] $name]
  } elseif {[$box xMin] >= [$core xMax]} {
    lappend found(east) [list [$box yMin] $name]
  } elseif {[$box yMax] <= [$core yMin]} {
    lappend found(south) [list [$box xMin] $name]
  } else {
    lappend found(north) [list [$box xMin] $name]
  }
}
foreach side {west east south north} {
  set order {}
  foreach entry [lsort -integer -index 0 $found($side)] {
    lappend order [lindex $entry 1]
  }
  if {[join $order] ne [join $expected($side)]} {
    miss "$side pads read {$order}, expected {[join $expected($side)]}"
  }
}
puts "pads: $pad_count pad cells"
if {$pad_count != 68} {
  miss "$pad_count pad cells, 68 expected"
}

# North supplies stay in the western two thirds, away from the clear corner.
foreach entry $found(north) {
  if {[lindex $entry 0] > [$core xMin] + 2 * [$core dx] / 3} {
    miss "north pad [lindex $entry 1] in the eastern third"
  }
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Each facing pair has its lower SRAM mirrored (pins up) and its upper one in
# R0 (pins down), so both pin rows face the channel between them.
proc sram {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
    if {[$inst getOrient] ni {R0 MX}} {
      miss "SRAM [$inst getName] in [$inst getOrient]"
    }
  }
}
puts "srams: $srams SRAMs"
if {$srams != 12} {
  miss "$srams SRAMs, 12 expected"
}
foreach {lower upper} {u_line0 u_line1 u_line2 u_line3 u_acc0 u_acc1 u_acc2 u_acc3 u_acc4 u_acc5
                       u_best_left u_best_right} {
  set low [sram $lower]
  set high [sram $upper]
  if {$low eq "" || $high eq ""} {
    miss "pair $lower and $upper not found"
    continue
  }
  set channel [expr {([[$high getBBox] yMin] - [[$low getBBox] yMax]) / double($um)}]
  if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0" || $channel < 140.0} {
    miss [format "pair %s and %s: %s below %s, channel %.1f um" $lower $upper [$low getOrient] \
      [$high getOrient] $channel]
  }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# A scan input is fed by its own flop (not stitched yet), by another scan flop
# (a chain link), by a pad (a chain head) or by something else. Buffers and
# inverters on the way are passed.
proc scan_source {iterm} {
  for {set level 0} {$level < 16} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {other {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $inst]
    }
    if {[string match sg13g2_IOPad* $master]} {
      return [list pad $inst]
    }
    return {other {}}
  }
  return {other {}}
}

set scan_flops 0
set plain_flops 0
array set sources {own 0 flop 0 pad 0 other 0 none 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    lassign [scan_source [$inst findITerm SCD]] kind source
    if {$kind eq "flop" && $source eq $inst} {
      set kind own
    }
    incr sources($kind)
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops other registers"
if {$scan_flops == 0 || $plain_flops > 0} {
  miss "$scan_flops scan flops and $plain_flops registers without scan"
}
if {$sources(flop) == 0} {
  puts "note: chains not stitched yet ($sources(own) scan inputs on their own flop,\
    $sources(other) on other drivers), not judged"
} else {
  puts "scan: $sources(pad) chain heads, $sources(flop) links"
  if {$sources(pad) != 16 || $sources(own) + $sources(other) + $sources(none) > 0} {
    miss "chains: $sources(pad) heads (16 expected), [expr {$sources(own) + $sources(other) + $sources(none)}]\
      scan inputs outside the chains"
  }
}

if {[llength $misses] > 0} {
  puts "check_floorplan: FAIL ([llength $misses] misses)"
  exit 1
}
puts "check_floorplan: pass"
