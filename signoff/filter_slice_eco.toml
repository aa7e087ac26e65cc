# filter_slice with the late change, as an ECO on the closed slice's routed database
include = "signoff/filter_slice.limits.toml"
design = "designs/filter_slice_eco.json"

[files]
synth = "build/flow_slice_eco/synth/filter_slice.v"
def = "build/flow_slice_eco/routed.def"
gds = "build/flow_slice_eco/results/asap7/filter_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/filter_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/fakeregfile_64x64.sv"]

# Port budgets, as for the closed slice
# The reset gates the ready pins inside one period with them, so its budget is 150 ps (constraints)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement; the ECO puts each new register into the chain of the register beside it"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 3.0

# The closed slice as the ECO found it. Only new cells are placed, and no start cell moves. The names
# under except are the cells that slice-eco-count lists as removed in
# build/flow_slice_eco/reports/instance_share.txt for this start database, and nothing else.
[frozen]
start = "build/flow_slice/routed.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = [
  # AND3 of stage B's line and entry match with the system flag, whose one load is stage B's system wait;
  # the ECO ties that input low, so the gate is left without a load
  "_36334_",
  # AND4 of stage B's line match, the system flag and a lookup behind the head, the same wait for a snoop
  # that is not the head; the patch search finds it 0 on every pattern of the changed RTL and ties it low
  "remap3873",
]
reason = "the late change sends no system snoop to wait in stage B, so the two gates that joined stage B's wait with the system flag are removed"

# Fewer than 2% of the slice's instances added or removed
[[goal]]
figure = "eco_instance_share"
value = "(cells_added + cells_removed) / placed_cells"
max = 0.02
