{
 "top": "snoop_filter",
 "files": [
  "build/eco/src/rtl/sf_pkg.sv",
  "build/eco/src/rtl/lib/sf_clock_gate.sv",
  "build/eco/src/rtl/lib/sf_ram_64x64.sv",
  "build/eco/src/rtl/lib/sf_sync.sv",
  "build/eco/src/rtl/lib/sf_reset_sync.sv",
  "build/eco/src/rtl/slice/slice_age_matrix.sv",
  "build/eco/src/rtl/slice/slice_compare.sv",
  "build/eco/src/rtl/slice/slice_core_compare.sv",
  "build/eco/src/rtl/slice/slice_input_registers.sv",
  "build/eco/src/rtl/slice/slice_pending_table.sv",
  "build/eco/src/rtl/slice/slice_result_assembly.sv",
  "build/eco/src/rtl/slice/slice_result_queue.sv",
  "build/eco/src/rtl/slice/slice_system_queue.sv",
  "build/eco/src/rtl/slice/slice_tag_array.sv",
  "build/eco/src/rtl/slice/filter_slice.sv",
  "build/eco/src/rtl/top/sf_core_port.sv",
  "build/eco/src/rtl/top/sf_core_registers.sv",
  "build/eco/src/rtl/top/sf_fifo.sv",
  "build/eco/src/rtl/top/sf_lookup_buffer.sv",
  "build/eco/src/rtl/top/sf_register_block.sv",
  "build/eco/src/rtl/top/sf_request_crossbar.sv",
  "build/eco/src/rtl/top/sf_result_dispatch.sv",
  "build/eco/src/rtl/top/sf_round_robin.sv",
  "build/eco/src/rtl/top/sf_snoop_output.sv",
  "build/eco/src/rtl/top/sf_snoop_queue.sv",
  "build/eco/src/rtl/top/snoop_filter.sv"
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
   "build/eco/src/tb/top_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [
   "build/eco/src/tests/cases/top"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=filter +cases=build/eco/src/tests/cases/top",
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
 "model": "build/eco/src/model/reference/top_model.py",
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
