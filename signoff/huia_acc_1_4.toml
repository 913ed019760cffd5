# Strip top, release 1.4: release 1.3's configuration, on the top laid out again from its mended RTL
# The bump feed points are generated from the routed grid
include = ["signoff/huia_acc.limits.toml", "signoff/huia_acc.power.toml"]
design = "design.json"

[files]
synth = "build/synth_1_4/huia_acc/synth.v"
def = "build/layout/huia_acc/release_1_4/final.def"
gds = "build/layout/huia_acc/release_1_4/final.gds"

# Hardened partitions, with the views that their layouts write and their own sign-off runs: the slice of
# release 1.1 and the drain of release 1.2
[[macro]]
name = "acc_slice"
lef = "build/layout/acc_slice/release_1_1/abstract/acc_slice.lef"
gds = "build/layout/acc_slice/release_1_1/final.gds"
report = "build/signoff_1_3/acc_slice/report.json"
lib = { slow = "build/layout/acc_slice/release_1_1/abstract/acc_slice_slow.lib", fast = "build/layout/acc_slice/release_1_1/abstract/acc_slice_fast.lib", typical = "build/layout/acc_slice/release_1_1/abstract/acc_slice_typical.lib" }

[[macro]]
name = "acc_drain"
lef = "build/layout/acc_drain/release_1_2/abstract/acc_drain.lef"
gds = "build/layout/acc_drain/release_1_2/final.gds"
report = "build/signoff_1_3/acc_drain/report.json"
lib = { slow = "build/layout/acc_drain/release_1_2/abstract/acc_drain_slow.lib", fast = "build/layout/acc_drain/release_1_2/abstract/acc_drain_fast.lib", typical = "build/layout/acc_drain/release_1_2/abstract/acc_drain_typical.lib" }

# Memories inside the partitions, with their power views
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = "build/power_views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/power_views/fakeram_256x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/huia_acc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huia_acc_shift.sdc"]

# Resets and the register bridge
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each asserted at once and released through its own two-flop reset synchronizer, whose output reaches only the data input of its domain's reset tree register, the synchronous reset of every other flop of the domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in scan shift the resets still reach only their synchronizers, which are left out of the chains, and through them the data input of each tree register, which the shift does not select"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge_fabric.bridge_request"]
reason = "bridge request, fabric to core, through the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge_core.bridge_acknowledge", "u_reg_bridge_core.bridge_core_active"]
reason = "bridge acknowledge and core activity, core to fabric, through the fabric side's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge_fabric.bridge_addr", "u_reg_bridge_fabric.bridge_write", "u_reg_bridge_fabric.bridge_wdata"]
reason = "held while the request is high; the core side loads them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge_core.bridge_rdata"]
reason = "held while the acknowledge is high; the fabric side loads it only once the synchronized acknowledge is high"

# Scan inputs of the partitions in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_drain.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 the partitions' scan inputs reach no register's data in this mode; their setup is left out of the functional constraints for that reason"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a word, so the byte address bits are not decoded, and the slave treats SEQ and NONSEQ alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's own scan outputs 20 to 22 low and leaves their inputs unread; the layout flow swaps in scan flops and stitches those chains, and chains 0 to 19 pass through to the partitions"

# Hand-off views as committed, against those that make handoff has just written
[[rebuilt]]
committed = "views/huia_acc.lef"
built = "build/handoff/huia_acc.lef"

[[rebuilt]]
committed = "views/huia_acc_slow.lib"
built = "build/handoff/huia_acc_slow.lib"

[[rebuilt]]
committed = "views/huia_acc_fast.lib"
built = "build/handoff/huia_acc_fast.lib"

[[rebuilt]]
committed = "views/huia_acc_typical.lib"
built = "build/handoff/huia_acc_typical.lib"

[[rebuilt]]
committed = "views/huia_acc_func_slow.sdc"
built = "build/handoff/huia_acc_func_slow.sdc"

[[rebuilt]]
committed = "views/huia_acc_func_fast.sdc"
built = "build/handoff/huia_acc_func_fast.sdc"

[[rebuilt]]
committed = "views/huia_acc_shift_slow.sdc"
built = "build/handoff/huia_acc_shift_slow.sdc"

[[rebuilt]]
committed = "views/huia_acc_shift_fast.sdc"
built = "build/handoff/huia_acc_shift_fast.sdc"

[[rebuilt]]
committed = "views/huia_acc_shift_gates.sdc"
built = "build/handoff/huia_acc_shift_gates.sdc"

[[rebuilt]]
committed = "views/huia_acc_pins.csv"
built = "build/handoff/huia_acc_pins.csv"

[[rebuilt]]
committed = "views/budgets.csv"
built = "build/handoff/budgets.csv"
