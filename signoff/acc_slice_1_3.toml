# Accumulation slice, release 1.3: release 1.1's configuration, with each memory's power counted once
# The power views are the kit's Liberty without its internal power, so that the specification's
# estimate under power.macro_mw is the memory's whole power.
include = "signoff/acc_slice.limits.toml"
design = "designs/acc_slice.json"

[files]
synth = "build/synth/acc_slice/synth.v"
def = "build/layout/acc_slice/release_1_1/final.def"
gds = "build/layout/acc_slice/release_1_1/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = "build/power_views/fakeregfile_128x64.lib"

# Memory of the other partition, for the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/power_views/fakeram_256x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/acc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_slice_shift.sdc"]

# Port budgets from the partition budget table
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["west_*", "east_*", "drain_*", "token_*", "slot_free_*", "cfg_*", "rst_core", "scan_in*", "scan_out*"]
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

# Release 1.0's routed layout, which the spare-cell stage may change only by its own cells and nets.
# Adding cells changes the base layers and the fill, so base_layers is not kept.
[frozen]
start = "build/layout/acc_slice/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_c*_inv_*", "spare_c*_buf_*", "spare_c*_nand2_*", "spare_c*_nor2_*", "spare_c*_aoi21_*", "spare_c*_oai21_*",
  "spare_c*_aoi22_*", "spare_c*_ao22_*", "spare_c*_xor2_*", "spare_c*_flop_*", "spare_c*_tiehi", "spare_c*_tielo"]
reason = "the spare-cell stage adds the spare clusters and their tie cells on free sites, ties every spare input, leaves the outputs open and the flops out of the chains, and routes only the tie nets"
