{
 "top": "te_part",
 "files": [
  "rtl/te_pkg.sv",
  "rtl/te_part_pkg.sv",
  "rtl/te_sync.sv",
  "rtl/te_reset_sync.sv",
  "rtl/te_clock_gate.sv",
  "rtl/te_counter_bank.sv",
  "rtl/te_jtc_ram.sv",
  "rtl/te_adder.sv",
  "rtl/te_retire_fifo.sv",
  "rtl/te_intake.sv",
  "rtl/te_slot_decode.sv",
  "rtl/te_group_decode.sv",
  "rtl/te_counter_predictor.sv",
  "rtl/te_jump_cache.sv",
  "rtl/te_return_stack.sv",
  "rtl/te_outcome.sv",
  "rtl/te_event_order.sv",
  "rtl/te_address_diff.sv",
  "rtl/te_packet_format.sv",
  "rtl/te_link_queue.sv",
  "rtl/te_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "enc_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hart_clk",
   "period_ns": 1.333,
   "target_ns": 1.333
  }
 ],
 "reset": {
  "port": "enc_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hart_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "te_tb",
  "files": [
   "rtl/te_clock_mux.sv",
   "rtl/te_stage_ram.sv",
   "rtl/te_link_buffer.sv",
   "rtl/te_funnel.sv",
   "rtl/te_stage_buffer.sv",
   "rtl/te_axi_master.sv",
   "rtl/te_debug_port.sv",
   "rtl/te_config_regs.sv",
   "rtl/te_top.sv",
   "model/te_model.sv",
   "tb/te_stimulus.sv",
   "tb/te_check.sv",
   "tb/te_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=burst",
   "+test=sustained",
   "+test=enc_reset",
   "+test=hart_reset",
   "+test=overflow",
   "+test=axi_error",
   "+test=wrap",
   "+test=config",
   "+test=predictor",
   "+test=counts"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/te_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/te_part/config.mk",
  "sdc": [
   "constraints/te_part_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
