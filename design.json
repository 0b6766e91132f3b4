{
 "top": "efb_top",
 "files": [
  "rtl/efb_bank.sv",
  "rtl/efb_clock_gate.sv",
  "rtl/efb_slice_fifo.sv",
  "rtl/efb_hazard_tracker.sv",
  "rtl/efb_depth_test.sv",
  "rtl/efb_blend.sv",
  "rtl/efb_lane.sv",
  "rtl/efb_bound_reduce.sv",
  "rtl/efb_slice.sv",
  "rtl/efb_staging_ram.sv",
  "rtl/efb_resolve_seq.sv",
  "rtl/efb_resolve_avg.sv",
  "rtl/efb_resolve_stage.sv",
  "rtl/efb_resolve_axi.sv",
  "rtl/efb_resolve.sv",
  "rtl/efb_sync.sv",
  "rtl/efb_sync_clear.sv",
  "rtl/efb_reset_sync.sv",
  "rtl/efb_quad_port.sv",
  "rtl/efb_dispatch.sv",
  "rtl/efb_tile_ctrl.sv",
  "rtl/efb_regfile.sv",
  "rtl/efb_ahb_slave.sv",
  "rtl/efb_axi_slice.sv",
  "rtl/efb_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "efb_tb",
  "files": [
   "tb/efb_tb_pkg.sv",
   "tb/efb_scoreboard.sv",
   "tb/efb_stimulus.sv",
   "tb/efb_ahb_master.sv",
   "tb/efb_axi_slave.sv",
   "tb/efb_quad_driver.sv",
   "tb/efb_rast_sink.sv",
   "tb/efb_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/vectors_stim.hex",
   "tests/cases/vectors_axi.hex",
   "tests/cases/vectors_rast.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hazard",
   "+test=markers",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=clear",
   "+test=rast_backpressure",
   "+test=axi_backpressure",
   "+test=registers",
   "+test=random",
   "+test=vectors",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/efb_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "efb_slice",
  "efb_resolve"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/efb_top/config.mk",
  "sdc": [
   "constraints/efb_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}