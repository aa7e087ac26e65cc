{
 "top": "filter_slice",
 "files": [
  "build/eco/src/rtl/sf_pkg.sv",
  "build/eco/src/rtl/lib/sf_clock_gate.sv",
  "build/eco/src/rtl/lib/sf_ram_64x64.sv",
  "build/eco/src/rtl/slice/slice_age_matrix.sv",
  "build/eco/src/rtl/slice/slice_compare.sv",
  "build/eco/src/rtl/slice/slice_core_compare.sv",
  "build/eco/src/rtl/slice/slice_input_registers.sv",
  "build/eco/src/rtl/slice/slice_pending_table.sv",
  "build/eco/src/rtl/slice/slice_result_assembly.sv",
  "build/eco/src/rtl/slice/slice_result_queue.sv",
  "build/eco/src/rtl/slice/slice_system_queue.sv",
  "build/eco/src/rtl/slice/slice_tag_array.sv",
  "build/eco/src/rtl/slice/filter_slice.sv"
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
   "build/eco/src/tb/slice_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [
   "build/eco/src/tests/cases/slice"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=ordering +cases=build/eco/src/tests/cases/slice",
   "+test=pending +cases=build/eco/src/tests/cases/slice",
   "+test=system_queue +cases=build/eco/src/tests/cases/slice",
   "+test=backpressure +cases=build/eco/src/tests/cases/slice",
   "+test=reset +cases=build/eco/src/tests/cases/slice",
   "+test=late_change +cases=build/eco/src/tests/cases/slice",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/reference/slice_model.py",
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
