# Top sign-off
include = ["signoff/keila_fec.limits.toml", "signoff/keila_fec.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/keila_fec/synth/synth.v"
def = "build/keila_fec/final/final.def"
gds = "build/keila_fec/final/final.gds"
