{
 "top": "simd_slice",
 "files": [
  "build/eco/rtl/skid_buffer.sv",
  "build/eco/rtl/clock_gate.sv",
  "build/eco/rtl/sram_64x256.sv",
  "build/eco/rtl/slice_rf_adapter.sv",
  "build/eco/rtl/slice_return_table.sv",
  "build/eco/rtl/slice_sequencer.sv",
  "build/eco/rtl/slice_staging.sv",
  "build/eco/rtl/slice_packer.sv",
  "build/eco/rtl/simd_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "context_engine_tb",
  "files": [
   "build/eco/rtl/synchronizer.sv",
   "build/eco/rtl/sram_256x128.sv",
   "build/eco/rtl/sram_128x64.sv",
   "build/eco/rtl/engine_reset.sv",
   "build/eco/rtl/engine_notify.sv",
   "build/eco/rtl/engine_ring_node.sv",
   "build/eco/rtl/engine_read_queue.sv",
   "build/eco/rtl/engine_trap_order.sv",
   "build/eco/rtl/engine_slice_port.sv",
   "build/eco/rtl/engine_trap_control.sv",
   "build/eco/rtl/engine_address.sv",
   "build/eco/rtl/engine_write_arbiter.sv",
   "build/eco/rtl/engine_restore_distributor.sv",
   "build/eco/rtl/engine_state_collector.sv",
   "build/eco/rtl/engine_lds_staging.sv",
   "build/eco/rtl/context_engine.sv",
   "build/eco/tb/tb_pkg.sv",
   "build/eco/tb/tb_rf_model.sv",
   "build/eco/tb/tb_notify_driver.sv",
   "build/eco/tb/tb_memory_model.sv",
   "build/eco/tb/tb_scalar_port.sv",
   "build/eco/tb/tb_lds_model.sv",
   "build/eco/tb/tb_ring_master.sv",
   "build/eco/tb/tb_scoreboard.sv",
   "build/eco/tb/tb_protocol_checker.sv",
   "build/eco/tb/tb_watchdog.sv",
   "build/eco/tb/tb_staging_monitor.sv",
   "build/eco/tb/context_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=tests/cases/eco",
   "+test=drain +cases=tests/cases/eco",
   "+test=restore_sizes +cases=tests/cases/eco",
   "+test=lanes +cases=tests/cases/eco",
   "+test=backpressure +cases=tests/cases/eco",
   "+test=core_reset +cases=tests/cases/eco",
   "+test=ring_reset +cases=tests/cases/eco",
   "+test=ring +cases=tests/cases/eco",
   "+test=tag_error +cases=tests/cases/eco",
   "+test=limits +cases=tests/cases/eco",
   "+test=random +cases=tests/cases/eco",
   "+test=write_order +cases=tests/cases/eco"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/eco_revision.rst",
 "model": "model/context_engine_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/simd_slice.mk",
  "sdc": [
   "constraints/simd_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_vgpr_save_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
