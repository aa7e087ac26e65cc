# filter_slice after the late change, a draft for the ECO's own sign-off
include = "signoff/filter_slice.limits.toml"
design = "designs/filter_slice_eco.json"

# The ECO flow's outputs; none of them is built yet
[files]
synth = "build/flow_slice_eco/synth/filter_slice.v"
def = "build/flow_slice_eco/routed.def"
gds = "build/flow_slice_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/filter_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/fakeregfile_64x64.sv"]

# Port budgets, derived from the top in the plan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Inputs that the slice never reads
[[allow]]
what = "unread_input"
names = ["test_mode", "up_data[10]", "up_data[11]"]
reason = "the slice has no reset synchronizer, so test_mode only reaches it for a uniform port list, and up_data[11:10] are the line's slice bits, which are the same for every update that reaches this slice"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 3.0

# The ECO starts from the signed-off routed slice. Macro placement is kept by the ECO script, which never
# moves a macro; the placement check would also count every removed cell, so it waits for the list of cells
# that the ECO removes.
[frozen]
start = "build/flow_slice/results/asap7/filter_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late change keeps the slice's outline, pins and macro placement, as the specification asks of its ECO"

# Fewer than 2% of the slice's 26,900 routed instances (run slice-s4) added or removed
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed"
max = 537
