# ===========================================================================
# ann_top_eco.toml  Sign-off of the top after the release 1.2 ECO
# ===========================================================================

include = "signoff/ann_top.limits.toml"
name = "ann_top_eco"
design = "designs/ann_top_eco.json"
patience = 3

# The patched RTL's synthesis is the reference of the change
[files]
synth = "build/ann_top_eco/synth.v"
def = "build/ann_top_eco/final.def"
gds = "build/ann_top_eco/final.gds"

# Release 1.1's final top, of which the ECO changes only the lock cone.
# Nothing needs an exception: the new gate takes sites that only fill
# held, and fill is not counted.
[frozen]
start = "build/ann_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, from the patched synthesis's cone (one OR2) and the
# stage's trial: one cell, and the three nets whose pins it changes. The
# stage repeats exactly and routes no other net, so there is no margin.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ann_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ann_top_eco_shift.sdc"]

# Hardened slice, placed four times
[[macro]]
name = "ann_slice"
lef = "build/ann_slice/views/ann_slice.lef"
gds = "build/ann_slice/final.gds"
lib = { slow = "build/ann_slice/views/ann_slice_ss.lib", typical = "build/ann_slice/views/ann_slice_tt.lib", fast = "build/ann_slice/views/ann_slice_ff.lib" }

# PLL black box, with the project's views and model
[[macro]]
name = "ann_pll"
lef = "views/ann_pll.lef"
lib = { slow = "views/ann_pll_ss.lib", typical = "views/ann_pll_tt.lib", fast = "views/ann_pll_ff.lib" }
model = ["sim/ann_pll_model.sv"]

# Memories inside the slices, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's chains are stitched by location after global placement, and the RTL ties their scan_out bits to 0"

# Ports that the interface budgets leave out: clocks, resets and test
[[timing.port]]
name = ["pclk", "ref_clk", "scan_clk", "rst_n", "presetn", "ref_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "clk_south", "clk_north"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Shift mode: 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# APB write data above the widest register field
[[allow]]
what = "unread_input"
names = ["apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the APB bus is 32 bits wide and no register field reaches above bit 11, so writes ignore these bits"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# The reference domain's running level follows its synchronized reset,
# which ref_rst_n clears at once
[[crossing]]
scheme = "synchroniser"
from = ["ref_rst_n", "u_reset_ctrl.u_ref_reset_sync.u_stage2"]
to = ["u_reset_ctrl.u_ref_running_sync.stage1"]
reason = "two-stage synchronizer of the reference domain's reset level into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_req", "u_apb_regs.ctrl_enable", "u_core_regs.ack", "u_pll.lock", "u_pll_ctrl.ack", "u_pll_ctrl.req"]
reason = "request and acknowledge levels of the APB-to-core and APB-to-reference handshakes, the enable level and the PLL lock, each on a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn", "ref_rst_n", "rst_n", "u_pll.lock", "u_reset_ctrl.u_core_event_sync.u_stage2"]
to = ["u_reset_ctrl.u_*_sync.u_stage1", "u_reset_ctrl.u_*_sync.u_stage2"]
reason = "each reset is asserted at once and released through a two-stage synchronizer in the domain it resets"

# Assertion reaches the registers of each domain at once, through the
# synchronizer's asynchronous clear. They take the reset synchronously, and
# every reset is held for at least its minimum length of the interface
# specification, so a register that samples the edge late is reset one
# cycle later. The structure check of the reset scheme cannot see this.
[[crossing]]
scheme = "other"
from = ["presetn", "ref_rst_n", "rst_n", "u_reset_ctrl.u_core_reset_sync.u_stage2"]
reason = "reset assertion through the synchronizer's asynchronous clear into registers that take it synchronously and stay in reset for several cycles"

[[crossing]]
scheme = "qualified"
from = ["u_pll_ctrl.transfer_value"]
to = ["u_pll_ctrl.pll_cfg"]
reason = "held from the request until its acknowledge returns, and loaded when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_addr_count", "u_apb_regs.core_wdata", "u_apb_regs.core_write"]
to = ["u_core_regs.lut_shift", "u_core_regs.rdata"]
reason = "address, data and direction of an APB access to a core register, held until the access completes and sampled when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata"]
to = ["u_apb_regs.apb_rdata"]
reason = "read data held by the core until the request drops, and sampled when the synchronized acknowledge arrives"
