# Pinnacle-LDPC decoder block, flat
include = ["signoff/pinnacle_ldpc.limits.toml", "signoff/pinnacle_ldpc.design.toml"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/12_final.odb"
gds = "build/flow/12_final.gds"
