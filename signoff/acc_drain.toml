# Drain
include = "signoff/acc_drain.limits.toml"
design = "designs/acc_drain.json"

[files]
synth = "build/synth/acc_drain/synth.v"
def = "build/layout/acc_drain/final.def"
gds = "build/layout/acc_drain/final.gds"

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
