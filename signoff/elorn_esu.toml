include = "signoff/elorn_esu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/elorn_esu/results/asap7/elorn_esu/base/1_2_yosys.v"
odb = "build/flow/elorn_esu/results/asap7/elorn_esu/base/6_final.odb"
gds = "build/flow/elorn_esu/results/asap7/elorn_esu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "esu_bank"
lef = "build/views/esu_bank.lef"
gds = "build/flow/esu_bank/results/asap7/esu_bank/base/6_final.gds"
lib = { slow = "build/views/esu_bank_slow.lib", fast = "build/views/esu_bank_fast.lib", typical = "build/views/esu_bank_typical.lib" }
report = "build/signoff/esu_bank/report.json"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/elorn_esu/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/elorn_esu/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elorn_esu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/elorn_esu/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are swapped in and stitched by the flow after synthesis"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches sit where a chain enters a bank and where it leaves the TAP's clock branch, so that each receiving flop gets half a cycle of hold"

# REGISTER PORT
# ID, CTRL and STATUS leave these bits at 0 (the interface's register table), so they are tied low
[[allow]]
what = "constant_output"
names = ["reg_rdata[2]", "reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[9]", "reg_rdata[11]", "reg_rdata[13]", "reg_rdata[15]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map drives these read bits: ID holds 0 there and CTRL and STATUS use bits 1 to 0 only"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only CTRL[1:0] and STATUS[0] are writable, so write data above bit 1 has no load"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done", "u_tap.start_toggle"]
reason = "BIST done enters tck and the start toggle enters clk, each through a two-flop esu_sync"

[[crossing]]
scheme = "other"
from = ["u_bank*.bist_fail", "u_bank*.bist_fail_address", "u_bank*.bist_fail_bit", "u_bank*.bist_signature"]
to = ["u_tap.data_shift"]
reason = "the BIST results hold from done until the next start, and BIST_STATUS captures them with done, which software polls until it reads 1, so only a capture after the synchronized done is used"

[[crossing]]
scheme = "static"
from = ["u_tap.select_register"]
to = ["u_bank*.bist_select"]
reason = "the macro select is written through the TAP before BIST starts and holds while results are read"

# SUPPLY
# Bumps on the package's 50 um grid, VDD and VSS alternating, each on the nearest M9 strap of its
# own net (printed by scripts/bump_sources.py from the routed top)
[power]
sources.VDD = [["M9", 28.58, 25.0], ["M9", 28.58, 125.0], ["M9", 78.58, 75.0], ["M9", 78.58, 175.0], ["M9", 128.58, 25.0], ["M9", 128.58, 125.0], ["M9", 178.58, 75.0], ["M9", 178.58, 175.0], ["M9", 228.58, 25.0], ["M9", 228.58, 125.0], ["M9", 278.58, 75.0], ["M9", 278.58, 175.0], ["M9", 328.58, 25.0], ["M9", 328.58, 125.0], ["M9", 378.58, 75.0], ["M9", 378.58, 175.0], ["M9", 428.58, 25.0], ["M9", 428.58, 125.0]]
sources.VSS = [["M9", 23.58, 75.0], ["M9", 23.58, 175.0], ["M9", 73.58, 25.0], ["M9", 73.58, 125.0], ["M9", 123.58, 75.0], ["M9", 123.58, 175.0], ["M9", 173.58, 25.0], ["M9", 173.58, 125.0], ["M9", 223.58, 75.0], ["M9", 223.58, 175.0], ["M9", 273.58, 25.0], ["M9", 273.58, 125.0], ["M9", 323.58, 75.0], ["M9", 323.58, 175.0], ["M9", 373.58, 25.0], ["M9", 373.58, 125.0], ["M9", 423.58, 75.0], ["M9", 423.58, 175.0]]

# PORTS
# The locked entries bind the functional interfaces in func and mbist. This entry gives every port
# its driver and load, and holds the other ports (rst_n, scan_*, test_mode, and all ports in the
# test modes) to 40% of the clk period, the budget the constraints derive for them.
[[timing.port]]
name = "tap_tdo"
modes = ["shift", "capture"]
output_pct = [0, 20]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
