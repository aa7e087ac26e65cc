{
 "top": "snoop_filter",
 "files": [
  "rtl/sf_pkg.sv",
  "rtl/lib/sf_clock_gate.sv",
  "rtl/lib/sf_ram_64x64.sv",
  "rtl/lib/sf_sync.sv",
  "rtl/lib/sf_reset_sync.sv",
  "rtl/slice/slice_age_matrix.sv",
  "rtl/slice/slice_compare.sv",
  "rtl/slice/slice_core_compare.sv",
  "rtl/slice/slice_input_registers.sv",
  "rtl/slice/slice_pending_table.sv",
  "rtl/slice/slice_result_assembly.sv",
  "rtl/slice/slice_result_queue.sv",
  "rtl/slice/slice_system_queue.sv",
  "rtl/slice/slice_tag_array.sv",
  "rtl/slice/filter_slice.sv",
  "rtl/top/sf_core_port.sv",
  "rtl/top/sf_core_registers.sv",
  "rtl/top/sf_fifo.sv",
  "rtl/top/sf_lookup_buffer.sv",
  "rtl/top/sf_register_block.sv",
  "rtl/top/sf_request_crossbar.sv",
  "rtl/top/sf_result_dispatch.sv",
  "rtl/top/sf_round_robin.sv",
  "rtl/top/sf_snoop_output.sv",
  "rtl/top/sf_snoop_queue.sv",
  "rtl/top/snoop_filter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "top_tb",
  "files": [
   "tb/top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/top"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=filter",
   "+test=credits",
   "+test=ack_flood",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=registers",
   "+test=random +seed=1",
   "+test=system_priority",
   "+test=snoop_rate",
   "+test=reset_edges",
   "+test=short_resets"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/reference/top_model.py",
 "macros": [
  "fakeregfile_64x64",
  "filter_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/snoop_filter/config.mk",
  "sdc": [
   "constraints/snoop_filter/func.sdc",
   "constraints/snoop_filter/shift.sdc"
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
