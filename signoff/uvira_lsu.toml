include = "signoff/uvira_lsu.limits.toml"
design = "design.json"
patience = 2

related_clocks = [["clk_core", "clk_cfg"]]

# the routed layout; a check of an earlier stage passes -D layout=its DEF
[vars]
layout = "build/flow-main/results/ihp-sg13g2/uvira_lsu/base/6_final.def"

[files]
synth = "build/synth/uvira_lsu.v"
def = "$layout"
gds = "build/flow-main/results/ihp-sg13g2/uvira_lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets of the test and status ports, which the specification leaves to the implementation,
# and the drivers of the clock, reset and test pins.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mbist_done"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "mbist_fail"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "mbist_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

# scan shift at 25 MHz: every port keeps at least the budget of the fastest functional interface
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The platform's copy of this Liberty gives A_DOUT a max_capacitance in farads, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
# the bench's models wrap the kit's behavioural core, so that a run can plant a stuck bit in one macro
model = ["build/base/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/base/src/tb/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through lsu_reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through lsu_reset_sync on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "an outside pin whose rising edge starts the memory test, taken through lsu_sync on clk_core"

[[allow]]
what = "latch"
names = ["u_mbist.bist_en"]
reason = "A_BIST_EN also switches the macros from their functional to their test port, so it passes a latch that is open while clk_core is low and never changes at a rising edge"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every burst is two beats of eight bytes, INCR, with all byte lanes written, so these fields are fixed by the specification"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "the register port answers a write with OKAY or SLVERR, whose low bit is 0, and every read with OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "SLVERR and DECERR are told apart by nothing, so only bit 1 of a response is read"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
         "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
         "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "CMD, bits 4 to 0 of byte 0, is the only register that a write changes"

# hand-off views, written by make views and by the tap map and IR report into build/views
[[rebuilt]]
committed = "views/uvira_lsu.lef"
built = "build/views/uvira_lsu.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/taps.csv"
built = "build/views/taps.csv"

[[rebuilt]]
committed = "views/ir_summary.txt"
built = "build/views/ir_summary.txt"

# The kit's extra rules run flat on one core each: on this die two of their six parts had not
# ended after 90 minutes. A release run of over 10,000 cells leaves them out as well. make drc-extra
# runs this check with them on, from a copy of this file, outside make signoff.
[decks]
extra_rules = false

# the power virus alone, without the set-up before it and the drain after it
[power]
workload = "test=workload"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the register port ready one clk_cfg edge early after rst_cfg_n must fail the bench
[[fault]]
patch = "domain_reset/faults/ready_early_release10.patch"
build = "make base-sources"
fails = "bench"

# a write carried out at the edge after its take, before the register domain's view of its reset
# has had the time to see an assertion that met the take, must fail the bench
[[fault]]
patch = "write_window/faults/commit_early_release10.patch"
build = "make base-sources"
fails = "bench"
