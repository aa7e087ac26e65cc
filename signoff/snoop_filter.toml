# snoop_filter sign-off
include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

[files]
synth = "build/flow_top/synth/snoop_filter.v"
def = "build/flow_top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/fakeregfile_64x64.sv"]

# The slice's views come from its own flow
[[macro]]
name = "filter_slice"
lef = "build/flow_top/slice/filter_slice.lef"
lib = { slow = "build/flow_top/slice/filter_slice_slow.lib", fast = "build/flow_top/slice/filter_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the top's chains are stitched after global placement"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 3.0
