# snoop_filter with the ECO slice: the frozen top's routed DEF, and its GDS merged again with the ECO slice
# inside. The top's layout is the frozen one itself, so the configuration has no [frozen] table, which
# the sign-off command refuses when its start is the final layout.
include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter_eco.json"

[files]
synth = "build/flow_top/synth/snoop_filter.v"
def = "build/flow_top/routed.def"
gds = "build/flow_top_eco/results/asap7/snoop_filter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/fakeregfile_64x64.sv"]

# The ECO slice's views, written for the top from its routed DEF and parasitics as for the frozen slice,
# its GDS and its own sign-off run
[[macro]]
name = "filter_slice"
lef = "build/flow_top_eco/slice/filter_slice.lef"
lib = { slow = "build/flow_top_eco/slice/filter_slice_slow.lib", typical = "build/flow_top_eco/slice/filter_slice_typical.lib", fast = "build/flow_top_eco/slice/filter_slice_fast.lib" }
gds = "build/flow_slice_eco/results/asap7/filter_slice/base/6_final.gds"
report = "build/signoff/filter_slice_eco/report.json"

# Drivers and loads of every port, and the budget of the scan ports and of every port in shift mode.
# The specification's budgets of the functional ports come first, from the locked limits.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word, so the two low address bits and the transfer size are not decoded, and a sequential transfer is served as a non-sequential one, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15: CONTROL uses bit 0 and ERROR bits 15 to 0"

[[allow]]
what = "unread_input"
names = ["core0_req_data[45]", "core0_req_data[46]", "core0_req_data[47]", "core1_req_data[45]", "core1_req_data[46]", "core1_req_data[47]", "core2_req_data[45]", "core2_req_data[46]", "core2_req_data[47]", "core3_req_data[45]", "core3_req_data[46]", "core3_req_data[47]", "core4_req_data[45]", "core4_req_data[46]", "core4_req_data[47]", "core5_req_data[45]", "core5_req_data[46]", "core5_req_data[47]", "core6_req_data[45]", "core6_req_data[46]", "core6_req_data[47]", "core7_req_data[45]", "core7_req_data[46]", "core7_req_data[47]", "sys_snp_data[47]", "sys_snp_data[48]", "sys_snp_data[49]", "sys_snp_data[50]", "sys_snp_data[51]", "sys_snp_data[52]", "sys_snp_data[53]", "sys_snp_data[54]", "sys_snp_data[55]", "sys_snp_data[56]", "sys_snp_data[57]", "sys_snp_data[58]", "sys_snp_data[59]", "sys_snp_data[60]", "sys_snp_data[61]", "sys_snp_data[62]", "sys_snp_data[63]"]
reason = "reserved bits of the request and system snoop formats, which the interface specification gives as zero and the filter ignores"

# Clock-domain crossings between clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "core_registers.acknowledge_toggle", "filter_enable", "register_block.filter_enable", "register_block.request_toggle"]
reason = "single-bit status, the filter-enable bit, the mode that the core domain holds and the two toggles of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_registers.read_data"]
reason = "read data is held from before the acknowledge toggle until the next request, and the fabric side loads it only after its synchronizer has seen the toggle"

[[crossing]]
scheme = "qualified"
from = ["register_block.request_word", "register_block.request_data", "register_block.request_write"]
reason = "the request is held while its toggle crosses, and the core side acts on it only after its synchronizer has seen the toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "fabric_rst_n"]
reason = "each reset pin enters a reset synchronizer in its own domain and one in the other domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the top's chains are stitched after global placement"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 3.0

