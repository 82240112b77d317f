# Pinnacle-LDPC decoder block, flat
include = "signoff/pinnacle_ldpc.limits.toml"
design = "design.json"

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
