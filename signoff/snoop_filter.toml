# snoop_filter sign-off
include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

[files]
synth = "build/flow_top/synth/snoop_filter.v"
def = "build/flow_top/routed.def"
gds = "build/flow_top/results/asap7/snoop_filter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/fakeregfile_64x64.sv"]

# The routed slice's views as the top's flow read them, with a typical view for sign-off alone, its GDS
# and its own sign-off run
[[macro]]
name = "filter_slice"
lef = "build/flow_top/slice/filter_slice.lef"
lib = { slow = "build/flow_top/slice/filter_slice_slow.lib", typical = "build/flow_top/slice/filter_slice_typical.lib", fast = "build/flow_top/slice/filter_slice_fast.lib" }
gds = "build/flow_slice/results/asap7/filter_slice/base/6_final.gds"
report = "build/signoff/filter_slice/report.json"

# Drivers and loads of every port, and the budget of the scan ports and of every port in shift mode.
# The specification's budgets of the functional ports come first, from the locked limits.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the top's chains are stitched after global placement"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 3.0
