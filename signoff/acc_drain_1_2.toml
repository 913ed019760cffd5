# Drain, release 1.2: release 1.1's layout with symmetric saturation patched on its spare cells in metal alone
include = "signoff/acc_drain.limits.toml"
design = "designs/acc_drain.json"

[files]
synth = "build/synth_1_2/acc_drain/synth.v"
def = "build/layout/acc_drain/release_1_2/final.def"
gds = "build/layout/acc_drain/release_1_2/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Memory of the other partition, for the top's testbench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/acc_drain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_drain_shift.sdc"]

# Port budgets from the partition budget table
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["grant_*", "req_*", "rsp_west_*", "rsp_east_*", "link_*", "table_*", "cfg_*", "rst_core", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.562]
output_ns = [0.0, 0.562]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in unread; the layout flow swaps in scan flops and stitches the four chains"

# Lanes that saturate to -128 again, against the symmetric INT8 results of release 1.2
[[fault]]
patch = "tests/faults/saturation_minus128.patch"
fails = "bench"

# Release 1.1's routed layout, whose base layers and V3 to M9 the patch holds. It changes only M2, V1, V2
# and M3. The patch moves spare inputs from their ties to the lanes' results and the results' loads onto
# the patch, so the netlist and its logic change.
[frozen]
start = "build/layout/acc_drain/release_1_1/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the saturation patch connects 28 spare cells of four clusters in metal alone; its wires are drawn on M2 and M3 with every other wire held, and join the old wires there, so only V1, M2, V2 and M3 change and V3 to M9 keep release 1.1's shapes"
