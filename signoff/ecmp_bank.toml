# Bank partition: sign-off configuration
include = "signoff/ecmp_bank.limits.toml"
design = "designs/ecmp_bank.json"
patience = 2

[files]
synth = "build/ecmp_bank/1_synth.v"
def = "build/ecmp_bank/final/ecmp_bank.def"
gds = "build/ecmp_bank/final/ecmp_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecmp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_bank_shift.sdc"]

# The top registers every bank-bound signal beside the bank and every bank
# output leaves a flop, so each side of a boundary path gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
