{
 "top": "filter_slice",
 "files": [
  "rtl/sf_pkg.sv",
  "rtl/lib/sf_clock_gate.sv",
  "rtl/lib/sf_ram_64x64.sv",
  "rtl/slice/slice_age_matrix.sv",
  "rtl/slice/slice_compare.sv",
  "rtl/slice/slice_core_compare.sv",
  "rtl/slice/slice_input_registers.sv",
  "rtl/slice/slice_pending_table.sv",
  "rtl/slice/slice_result_assembly.sv",
  "rtl/slice/slice_result_queue.sv",
  "rtl/slice/slice_system_queue.sv",
  "rtl/slice/slice_tag_array.sv",
  "rtl/slice/filter_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "slice_tb",
  "files": [
   "tb/slice_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/slice"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=ordering",
   "+test=pending",
   "+test=system_queue",
   "+test=backpressure",
   "+test=reset",
   "+test=late_change",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/reference/slice_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/filter_slice/config.mk",
  "sdc": [
   "constraints/filter_slice/func.sdc",
   "constraints/filter_slice/shift.sdc"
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
