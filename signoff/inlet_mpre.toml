include = ["signoff/inlet_mpre.limits.toml", "signoff/inlet_mpre_common.toml", "signoff/inlet_mpre_power.toml"]
design = "design.json"

[files]
synth = "build/inlet_mpre/synth.v"
def = "build/inlet_mpre/final.def"
gds = "build/inlet_mpre/final.gds"
