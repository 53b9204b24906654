include = "signoff/esu_bank.limits.toml"
design = "designs/esu_bank.json"

[files]
synth = "build/flow/esu_bank/results/asap7/esu_bank/base/1_2_yosys.v"
odb = "build/flow/esu_bank/results/asap7/esu_bank/base/6_final.odb"
gds = "build/flow/esu_bank/results/asap7/esu_bank/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/esu_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/esu_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/esu_bank/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each of the four chains, so that the top's first scan flop after the bank gets half a cycle of hold"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every bank flop takes clk in all modes, so the bank has no clock mux and test_mode, kept in its port list, has no load"

# PORTS
# Budgets from the floorplan, derived in constraints/esu_bank/esu_bank.sdc; "*" is the loosest entry
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [-0.02, 0.2]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.05, 0.27]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.02, 0.743]

[[timing.port]]
name = "scan_en"
input_ns = [-0.02, 0.527]

[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [-0.02, 4.15]

[[timing.port]]
name = "test_mode"
input_ns = [-0.02, 0.527]

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_ns = [-0.02, 4.15]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [-0.02, 4.15]

[[timing.port]]
name = "rst_n"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "bank_first"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "bank_last"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "dep_*"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "port_*"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "pass_start"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "pass_set*"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "pass_slot"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "mem_*"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "bist_start"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "bist_select"
input_ns = [-0.02, 0.3]

[[timing.port]]
name = "digit*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_signature*"
output_ns = [0.0, 0.4]
