# -----------------------------------------------------------------------------
# common.tcl : views, thread count and stage loading
# -----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(FLOW_BUILD)
set sdc_file     [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]

set_thread_count $::env(FLOW_THREADS)

# Views
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]

# The SRAMs' Liberty comes from the kit's SRAM library, whose single-port view
# gives A_DOUT its 64 fF limit in pF. The flow platform's copy writes it as
# 6.4e-14 pF.
set liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

set fast_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

# Constraints
# Liberty's default data slew limit of 2.5 ns let repair leave long nets on
# weak gates at 1.2 to 1.7 ns of slew, and three sg13g2_buf_1 fanout buffers
# took 1.97 ns of one BIST compare path (record Sixth layout, Next speed
# grade). The flow repairs against 1.2 ns without sg13g2_buf_1, and sign-off
# judges Liberty's limit. A limit of 0.9 ns cost 6,800 um2 of buffers at
# placement against 1.2 ns (939,817 against 933,008 um2 of cells, placed
# slack +0.050 against +0.061 ns at 8.0 ns) and put the first build of the
# seventh layout at 52.17% utilisation, over the specification's 52%.
# Rebuilding the timer's network drops the limit with the SDC, so both are
# read here.
proc read_constraints {} {
  read_sdc $::sdc_file
  set_max_transition 1.2 [current_design]
}

# Stage loading
# Stages that repair hold read the fast corner beside the slow one.
proc load_stage {odb {corners slow}} {
  if {$corners eq "slow"} {
    foreach liberty $::liberty_files {
      read_liberty $liberty
    }
  } else {
    define_corners slow fast
    foreach liberty $::liberty_files {
      read_liberty -corner slow $liberty
    }
    foreach liberty $::fast_liberty_files {
      read_liberty -corner fast $liberty
    }
  }
  read_db $::build_dir/$odb
  read_constraints
  source flow/wire_rc.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Extraction
# The kit's OpenRCX rules give nominal RC. The slow corner takes maximum RC
# and the fast corner minimum RC, capacitance 12% above and below nominal.
# The flow platform's RC script sets via resistances ten times below the
# technology LEF's, so the LEF's values are set again before extraction.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale  {slow 1.12 typical 1.0 fast 0.88}
set via_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Writes one SPEF for each corner in the list {corner file ...}. Each
# adjust_rc scales the nominal extraction, not the last one.
proc extract_corners {spef_files} {
  dict for {layer ohms} $::via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  dict for {corner spef} $spef_files {
    set scale [dict get $::rc_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
  }
}

proc tie_port {cell port} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  return $library/$cell/$port
}
