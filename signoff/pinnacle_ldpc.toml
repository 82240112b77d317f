# Pinnacle-LDPC decoder block, flat
include = "signoff/pinnacle_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"

# Symbol memory
[[macro]]
name = "fakeram_256x64"

# Record and LLR memories
[[macro]]
name = "fakeram_256x128"

# Posterior memory halves; the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode carry nothing, and keep the budgets of the
# links on their clock
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The tester drives and strobes every port 4 ns from the clock in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after placement by our own odb stage; the RTL carries the
# scan ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and functional mode holds scan_en and test_mode low"
