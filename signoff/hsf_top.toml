include = ["signoff/hsf_top.limits.toml", "signoff/hsf_top_power.toml"]
design = "design.json"

# the register clock is divided from the core clock and has a fixed phase to it
related_clocks = [["clk", "clk_reg"]]

# the bank, hardened on its own and placed four times
[[macro]]
name = "hsf_bank"
lef = "build/flow/hsf_bank/hsf_bank.lef"
gds = "build/flow/hsf_bank/hsf_bank.gds"
lib = { slow = "build/flow/hsf_bank/hsf_bank_SS.lib", typical = "build/flow/hsf_bank/hsf_bank_TT.lib", fast = "build/flow/hsf_bank/hsf_bank_FF.lib" }

# SRAMs: the banks' own, and the top's insert and back-invalidation queues
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/hsf_top_func.sdc", "flow/sdc/hsf_top.sdc", "flow/sdc/hsf_top_scan.sdc"]

[[mode]]
name = "func_off0"
sdc = ["flow/sdc/hsf_top_func.sdc", "flow/sdc/hsf_top_off.sdc", "flow/sdc/hsf_top.sdc", "flow/sdc/hsf_top_scan.sdc"]
vars = { HSF_ISOLATED_BANK = "0" }

[[mode]]
name = "func_off1"
sdc = ["flow/sdc/hsf_top_func.sdc", "flow/sdc/hsf_top_off.sdc", "flow/sdc/hsf_top.sdc", "flow/sdc/hsf_top_scan.sdc"]
vars = { HSF_ISOLATED_BANK = "1" }

[[mode]]
name = "func_off2"
sdc = ["flow/sdc/hsf_top_func.sdc", "flow/sdc/hsf_top_off.sdc", "flow/sdc/hsf_top.sdc", "flow/sdc/hsf_top_scan.sdc"]
vars = { HSF_ISOLATED_BANK = "2" }

[[mode]]
name = "func_off3"
sdc = ["flow/sdc/hsf_top_func.sdc", "flow/sdc/hsf_top_off.sdc", "flow/sdc/hsf_top.sdc", "flow/sdc/hsf_top_scan.sdc"]
vars = { HSF_ISOLATED_BANK = "3" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsf_top_shift.sdc", "flow/sdc/hsf_top_scan.sdc"]

# own port budgets beside the locked ones: resets, test ports and shift mode
[[timing.port]]
name = "clk*"
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3", "shift"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3", "shift"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "func_off0", "func_off1", "func_off2", "func_off3"]
reason = "both resets are asynchronous inputs, each released through its two-flop synchroniser"

# unread register-port bits
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are words on word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "byte strobes are ignored and every register write is a whole word, as the interface specification's register section states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[7]", "axi_wdata[15]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has a field at these bit positions, so writes to them are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# power at the peak workload, a rebuild under full snoop load, fed at the bumps (hsf_top_power.toml)
[power]
from_ns = "workload_peak_start_ns"
to_ns = "workload_peak_end_ns"

# the bump feed points, generated from the top's bump map and grid
[[rebuilt]]
committed = "signoff/hsf_top_power.toml"
built = "build/flow/hsf_top/power_sources.toml"

[files]
synth = "build/flow/hsf_top/1_synth.v"
odb = "build/flow/hsf_top/14_fill.odb"
gds = "build/flow/hsf_top/hsf_top.gds"
