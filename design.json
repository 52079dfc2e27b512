{
 "top": "baghlan_chip",
 "files": [
  "rtl/accumulator_memory.sv",
  "rtl/baghlan_chip.sv",
  "rtl/baghlan_core.sv",
  "rtl/bist_collar.sv",
  "rtl/bist_controller.sv",
  "rtl/clock_divider.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/delay_line.sv",
  "rtl/depth_output.sv",
  "rtl/disparity_lane.sv",
  "rtl/line_memory.sv",
  "rtl/match_control.sv",
  "rtl/matcher.sv",
  "rtl/normalizer.sv",
  "rtl/pad_in.sv",
  "rtl/pad_iovdd.sv",
  "rtl/pad_iovss.sv",
  "rtl/pad_out.sv",
  "rtl/pad_out_4ma.sv",
  "rtl/pad_vdd.sv",
  "rtl/pad_vss.sv",
  "rtl/pixel_input.sv",
  "rtl/register_file.sv",
  "rtl/reset_control.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/right_window.sv",
  "rtl/row_writer.sv",
  "rtl/scan_mux.sv",
  "rtl/slot_tags.sv",
  "rtl/spi_target.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/step_select.sv",
  "rtl/synchronizer.sv",
  "rtl/winner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "sck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "baghlan_tb",
  "files": [
   "tb/baghlan_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=rows64",
   "+test=rows384",
   "+test=gaps",
   "+test=offsets",
   "+test=frames",
   "+test=overflow",
   "+test=resets",
   "+test=spi",
   "+test=bist",
   "+test=conf_threshold",
   "+test=conf_live"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/baghlan_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "lane_cycles_per_pixel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}