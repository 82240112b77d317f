# Pinnacle-LDPC decoder block after leakage recovery
include = ["signoff/pinnacle_ldpc.limits.toml", "signoff/pinnacle_ldpc.design.toml"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/13_leakage.odb"
gds = "build/flow/13_leakage.gds"

# The recovery only swaps Vt flavours, which share their footprint, so every
# cell keeps its place, its pins and its connections, and the clock tree is
# left as it was built.
[frozen]
start = "build/flow/12_final.odb"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]
