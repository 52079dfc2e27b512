# -----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and routed timing
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 12_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file

global_connect
check_placement -verbose
file mkdir $build_dir/final

# Names
# insert_buffer numbers its cells and nets from separate counters, so a net
# can take a cell's name. Yosys reads a netlist into one name space, so such
# a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from cells"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/13_final.odb
write_def $build_dir/final/baghlan_chip.def
write_verilog $build_dir/final.v

# Routed timing
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/baghlan_chip.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/latency.tcl
report_latencies routed
