{
 "top": "edc_top",
 "files": [
  "rtl/edc_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_256x32.sv",
  "rtl/pix_in.sv",
  "rtl/line_seq.sv",
  "rtl/window_former.sv",
  "rtl/line_store.sv",
  "rtl/ridge_steer.sv",
  "rtl/ridge_filter.sv",
  "rtl/edge_locator.sv",
  "rtl/contour_predictor.sv",
  "rtl/notch_detector.sv",
  "rtl/classifier.sv",
  "rtl/region_grower.sv",
  "rtl/crack_follower.sv",
  "rtl/strip_store.sv",
  "rtl/strip_proc.sv",
  "rtl/record_builder.sv",
  "rtl/record_out.sv",
  "rtl/revision_ties.sv",
  "rtl/reg_file.sv",
  "rtl/cfg_sync.sv",
  "rtl/stat_sync.sv",
  "rtl/edc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.52,
   "target_ns": 9.52
  },
  {
   "port": "reg_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "edc_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/edc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=stress +stress_case=strips,split_crack,cross_cracks,many_parts,split_chips",
   "+test=queue",
   "+test=saturate",
   "+test=rescan",
   "+test=scans",
   "+test=regs",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=both_reset",
   "+test=commits"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/edc_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": 512
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
