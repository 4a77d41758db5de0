{
 "top": "vauxite",
 "files": [
  "rtl/vauxite_pkg.sv",
  "rtl/axi_regs.sv",
  "rtl/branch_align.sv",
  "rtl/clock_gate.sv",
  "rtl/decision_output.sv",
  "rtl/decoder_acs.sv",
  "rtl/decoder_traceback.sv",
  "rtl/equalizer.sv",
  "rtl/feedback_loop.sv",
  "rtl/lane_sum.sv",
  "rtl/mac_lane.sv",
  "rtl/reset_sync.sv",
  "rtl/slot_timer.sv",
  "rtl/soft_mapper.sv",
  "rtl/sram_2p_256x16.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/sram_sp_256x32.sv",
  "rtl/status_flags.sv",
  "rtl/trellis_decoder.sv",
  "rtl/vauxite.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.147,
   "target_ns": 7.147
  },
  {
   "port": "axi_clk",
   "period_ns": 14.294,
   "target_ns": 14.294
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vauxite_tb",
  "files": [
   "tb/axi_lite_master.sv",
   "tb/vauxite_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=resets",
   "+test=skew",
   "+test=skew +change",
   "+test=sync",
   "+test=saturation",
   "+test=status",
   "+test=adapt",
   "+test=adapt +case=a53"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vauxite.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/vauxite_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
