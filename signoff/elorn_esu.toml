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

# PORTS
# The locked entries bind the functional interfaces in func and mbist. This entry gives every port
# its driver and load, and holds the other ports (rst_n, scan_*, test_mode, and all ports in the
# test modes) to 40% of the clk period, the budget the constraints derive for them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
