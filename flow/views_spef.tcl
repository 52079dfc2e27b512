# -----------------------------------------------------------------------------
# views_spef.tcl : parasitics of one corner read back into OpenSTA
# -----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views_dir    $::env(FLOW_VIEWS)
set corner       $::env(FLOW_CORNER)

# Kit views of the corner
set views {
  slow    {slow_1p08V_125C stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C   stdcell_typ_1p20V_25C   io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast    {fast_1p32V_m40C stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] suffix cells pads srams
read_liberty $platform_dir/lib/sg13g2_$cells.lib
read_liberty $platform_dir/lib/sg13g2_$pads.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$srams.lib

# Netlist and parasitics
# Bond pads, corner cells and pad fillers have no timing view and are linked
# as empty cells.
read_verilog $views_dir/baghlan_chip.v
link_design baghlan_chip
if {[catch {read_spef $views_dir/baghlan_chip_$suffix.spef} message]} {
  puts "views: FAIL, baghlan_chip_$suffix.spef: $message"
  exit 1
}

# Drivers without a wire are expected on the ports and pad pins, which meet
# their bond pads by abutment, on the tree builder's load cells and on
# cells whose loads are gone (tie cells, and clock slew buffers whose
# registers the clock tree stage moved to leaves of their own). Any other
# unannotated driver fails the read.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
  puts "views: FAIL, no annotation report for baghlan_chip_$suffix.spef"
  exit 1
}
set others {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver] || [string first / $driver] < 0 ||
      [regexp {^clkload\d+/|/L_(LO|HI)$|^u_pad_\w+\.u_cell/pad$} $driver]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
    continue
  }
  lappend others $driver
}
if {$partial > 0 || [llength $others] > 0} {
  puts "views: FAIL, baghlan_chip_$suffix.spef leaves $partial drivers partly and\
    [llength $others] other drivers unannotated ([lrange $others 0 4])"
  exit 1
}

# Mission-mode timing on the read-back, at the grade's clk period
set ::clock_tree_built 1
read_sdc $views_dir/baghlan_chip_func_$::env(FLOW_GRADE).sdc
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
set setup [lindex $setup end]
set hold [lindex $hold end]
puts "views: baghlan_chip_$suffix.spef read with baghlan_chip.v, $unannotated drivers without a\
  wire (ports, pad pins, tree loads, and $unloaded cells without a load), func, grade $::env(FLOW_GRADE),\
  setup $setup ns, hold $hold ns"
