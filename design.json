{
 "top": "iliamna_fec",
 "files": [
  "rtl/block_control.sv",
  "rtl/channel_estimator.sv",
  "rtl/deinterleave_walk.sv",
  "rtl/descriptor_parser.sv",
  "rtl/equalizer.sv",
  "rtl/estimate_divider.sv",
  "rtl/estimate_solver.sv",
  "rtl/frame_store.sv",
  "rtl/gf_multiply.sv",
  "rtl/gf_scale.sv",
  "rtl/gf_square.sv",
  "rtl/iliamna_fec.sv",
  "rtl/interleaver_walk.sv",
  "rtl/output_stage.sv",
  "rtl/reencoder.sv",
  "rtl/reestimator.sv",
  "rtl/register_ring.sv",
  "rtl/ring_core_bridge.sv",
  "rtl/rs_decoder.sv",
  "rtl/rs_engine.sv",
  "rtl/rs_input.sv",
  "rtl/rs_output.sv",
  "rtl/sample_writer.sv",
  "rtl/skid_buffer.sv",
  "rtl/soft_demapper.sv",
  "rtl/sova_acs_array.sv",
  "rtl/sova_acs_unit.sv",
  "rtl/sova_best_state.sv",
  "rtl/sova_decoder.sv",
  "rtl/sova_memory_writer.sv",
  "rtl/sova_output_buffer.sv",
  "rtl/sova_traceback.sv",
  "rtl/sky130/clock_gate.sv",
  "rtl/sky130/memory_256x32.sv",
  "rtl/sky130/memory_512x32.sv",
  "rtl/sky130/reset_synchronizer.sv",
  "rtl/sky130/synchronizer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "iliamna_fec_tb",
  "files": [
   "tb/case_pkg.sv",
   "tb/demodulator_driver.sv",
   "tb/mac_model.sv",
   "tb/ring_master.sv",
   "tb/port_checker.sv",
   "tb/iliamna_fec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=qpsk",
   "+test=psk8",
   "+test=estimator",
   "+test=failing",
   "+test=erasures",
   "+test=framing",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/iliamna_fec.py",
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
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}