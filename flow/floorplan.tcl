# -----------------------------------------------------------------------------
# floorplan.tcl : die, core, pad ring and bond pads
# -----------------------------------------------------------------------------
source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(FLOW_NETLIST)
link_design baghlan_chip
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Synthesis count
proc count_cells {} {
  set cells 0
  set buffers 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
      incr buffers
    } elseif {[string match sg13g2_*df* $name]} {
      incr flops
    }
  }
  return [list $cells $buffers $flops]
}
lassign [count_cells] cells buffers flops
puts "floorplan: synthesis $cells cells, [expr {$cells - $buffers}] without $buffers buffers, $flops flops"

# Tie cells
# Synthesis leaves one tie cell for all its loads, and they are split before
# the buffers go, because a tie may drive buffers that drive outputs. Every
# register has a reset pin, so each register without a reset gets its own
# tie-high cell.
repair_tie_fanout [tie_port sg13g2_tielo L_LO]
repair_tie_fanout [tie_port sg13g2_tiehi L_HI]

# Synthesis buffers
# The divided clock's buffer and the hold delay cells are buffers by function,
# so they are protected before the mapper's buffers are stripped.
set kept_buffers [concat [get_cells -quiet *u_dclk_buf] [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
set_dont_touch $kept_buffers
puts "floorplan: [llength $kept_buffers] buffers kept"
remove_buffers
unset_dont_touch $kept_buffers
lassign [count_cells] cells buffers flops
puts "floorplan: after buffer removal $cells cells, $buffers buffers, [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]] delay cells"

# Cell area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# The core's corner sits on a multiple of both the site width (0.48) and the
# row height (3.78), so rows and tracks line up with the die origin.
# Scan flops add 15 um2 a flop, and the clock tree and repair about 15% of the
# cell area, so the core is sized for 52% utilisation after both.
set utilisation    [expr {[info exists ::env(FLOW_UTILISATION)] ? $::env(FLOW_UTILISATION) : 0.52}]
set repair_growth  1.15
set scan_growth    15.0
set planned_area [expr {($cell_area + $flops * $scan_growth) * $repair_growth}]
set core_side [expr {sqrt(($planned_area + $macro_area) / $utilisation)}]
set row_height 3.78
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
puts [format "floorplan: core %.2f um for the cells of this netlist" $core_side]

# Release 1.1's outline
# Later layouts keep release 1.1's core of 617 rows, so that the die, pad
# ring, pinout and SRAM columns stay where they are. Sized from its own
# cells, the sixth layout's core came out 2,336.04 um and its die 3,062 um,
# over the die area goal of 9.36 mm2.
set core_side [expr {617 * $row_height}]

# Die size
# Seal ring 70, bond pad 70, pad cell 180 and 40 for the core ring and its gap.
set seal_ring  70.0
set bond_pad   70.0
set pad_height 180.0
set ring_room  40.0
set core_margin [expr {$seal_ring + $bond_pad + $pad_height + $ring_room}]
set core_width [expr {round($core_side / 0.48) * 0.48}]
set core_low [expr {ceil($core_margin / 30.24) * 30.24}]
set die_side [expr {ceil($core_side + 2 * $core_low)}]
puts [format "floorplan: cells %.0f um2, %d flops, macros %.0f um2" $cell_area $flops $macro_area]
puts [format "floorplan: core %.2f um, die %.0f um" $core_side $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low [expr {$core_low + $core_width}] [expr {$core_low + $core_side}]] \
  -site CoreSite

# Tracks
# The platform's tracks miss the cells' pin grid, so the lower metals get the
# cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$seal_ring + $bond_pad}]

proc pad_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst u_pad_$name]
  if {$inst != "NULL" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    return u_pad_$name
  }
  foreach inst [$block getInsts] {
    if {[string match "u_pad_$name.*" [$inst getName]] &&
        [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  error "floorplan: no pad cell for $name"
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits ${name}_$bit
  }
  return $bits
}

# Pads are spread evenly over the given part of a side, so that no supply pad
# abuts another pad and an I/O filler stands between every two.
proc place_side {row names start end} {
  set count [llength $names]
  set pitch [expr {($end - $start - 80.0) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set location [expr {round($start + $index * $pitch)}]
    place_pad -row $row -location $location [pad_instance $name]
    incr index
  }
}

set west_pads [concat vss_w0 vdd_w0 [bus_bits pix_data 0 7] iovdd_w0 pclk pix_valid iovss_w0 \
  [bus_bits pix_data 8 15]]
set east_pads [concat iovss_e0 iovdd_e0 [bus_bits dep_data 0 7] vdd_e0 vss_e0 dclk dep_valid \
  iovss_e1 iovdd_e1 [bus_bits dep_data 8 15]]
set south_pads {vdd_s0 vss_s0 iovdd_s0 iovss_s0 clk rst_n sck spi_cs_n spi_mosi spi_miso test_mode
  scan_en iovdd_s1 iovss_s1 vdd_s1 vss_s1}
set north_pads {vdd_n0 vss_n0 iovdd_n0 iovss_n0 vdd_n1 vss_n1}

set row_start [expr {$seal_ring + $bond_pad + $pad_height + 20.0}]
set row_end   [expr {$die_side - $row_start}]
place_side IO_WEST  $west_pads  $row_start $row_end
place_side IO_EAST  $east_pads  $row_start $row_end
place_side IO_SOUTH $south_pads $row_start $row_end

# North supplies stay in the western two thirds, away from the clear corner.
place_side IO_NORTH $north_pads $row_start [expr {$row_start + ($row_end - $row_start) * 2.0 / 3.0}]

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows
global_connect

write_db $build_dir/1_floorplan.odb
