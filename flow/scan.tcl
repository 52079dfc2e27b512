# -----------------------------------------------------------------------------
# scan.tcl : scan flop replacement
# -----------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_macros.odb

# Replacement runs before the grid, because scan_replace stops on a database
# that already holds the power grid. Chains are stitched after placement.
set_dft_config -max_chains 16 -clock_mixing clock_mix
scan_replace

# Scan pins
# Until the chains are stitched, every scan enable hangs on the scan_en pad and
# every scan input on its own flop's output, so no input floats and no cell is
# added that stitching would remove again.
set block [ord::get_db_block]
set scan_enable [[[$block findInst [get_name [get_cells u_pad_scan_en*]]] findITerm p2c] getNet]

set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    if {[$data getNet] eq "NULL"} {
      $data connect [[$inst findITerm Q] getNet]
    }
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan: $scan_flops scan flops, [llength $plain_flops] plain flops"
if {[llength $plain_flops] > 0} {
  error "scan: flops left without a scan twin: [lrange $plain_flops 0 9]"
}

write_db $build_dir/3_scan.odb
