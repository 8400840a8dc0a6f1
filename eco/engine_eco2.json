{
 "top": "mig_engine",
 "files": [
  "build/eco2/rtl/mig_engine.v",
  "build/eco2/rtl/mig_crossbar.v",
  "build/eco2/rtl/mig_sequencer.v",
  "build/eco2/rtl/mig_acq_fifo.v",
  "build/eco2/rtl/mig_distributor.v",
  "build/eco2/rtl/mig_image_reader.v",
  "build/eco2/rtl/mig_axi_regs.v",
  "build/eco2/rtl/mig_clock_divider.v",
  "build/eco2/rtl/mig_clock_mux.v",
  "build/eco2/rtl/mig_sync.v",
  "build/eco2/rtl/mig_reset_sync.v",
  "build/eco2/rtl/mig_reset_ctrl.v",
  "build/eco2/rtl/mig_reset_delay.v",
  "build/eco2/rtl/mig_slice.v",
  "build/eco2/rtl/mig_transform.v",
  "build/eco2/rtl/mig_butterfly.v",
  "build/eco2/rtl/mig_complex_mult.v",
  "build/eco2/rtl/mig_twiddle_rom.v",
  "build/eco2/rtl/mig_bank_mux.v",
  "build/eco2/rtl/mig_sram_bank.v",
  "build/eco2/rtl/mig_clock_gate.v",
  "build/eco2/rtl/mig_turn.v",
  "build/eco2/rtl/mig_interp.v",
  "build/eco2/rtl/mig_recip_rom.v",
  "build/eco2/rtl/mig_slave_port.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_acq",
   "period_ns": 25.0,
   "target_ns": 25.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_acq_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mig_engine_tb",
  "files": [
   "build/eco2/tb/mig_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=frame16",
   "+test=backpressure +seed=3 +img_ready_percent=40 +acq_gap_percent=30 +acq_phase_ns=11.7",
   "+test=registers",
   "+test=core_reset +seed=6",
   "+test=acq_reset +seed=7",
   "+test=axi_reset +seed=8",
   "+test=reset_min +seed=9",
   "+test=reset_sweep",
   "+test=idle",
   "+test=link_error"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mig_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "mig_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/engine/config.mk",
  "sdc": [
   "constraints/engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_angle_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}