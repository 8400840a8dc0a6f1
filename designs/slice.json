{
 "top": "mig_slice",
 "files": [
  "rtl/mig_slice.v",
  "rtl/mig_transform.v",
  "rtl/mig_butterfly.v",
  "rtl/mig_complex_mult.v",
  "rtl/mig_twiddle_rom.v",
  "rtl/mig_bank_mux.v",
  "rtl/mig_sram_bank.v",
  "rtl/mig_clock_gate.v",
  "rtl/mig_turn.v",
  "rtl/mig_interp.v",
  "rtl/mig_recip_rom.v",
  "rtl/mig_slave_port.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "mig_engine_tb",
  "files": [
   "rtl/mig_engine.v",
   "rtl/mig_crossbar.v",
   "rtl/mig_sequencer.v",
   "rtl/mig_acq_fifo.v",
   "rtl/mig_distributor.v",
   "rtl/mig_image_reader.v",
   "rtl/mig_axi_regs.v",
   "rtl/mig_clock_divider.v",
   "rtl/mig_clock_mux.v",
   "rtl/mig_sync.v",
   "rtl/mig_reset_sync.v",
   "rtl/mig_reset_ctrl.v",
   "rtl/mig_reset_delay.v",
   "tb/mig_engine_tb.sv"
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
  "instance": "dut.u_slice0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mig_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/slice/config.mk",
  "sdc": [
   "constraints/slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}