include = ["signoff/inlet_mpre.limits.toml", "signoff/inlet_mpre_common.toml", "signoff/inlet_mpre_eco1_frozen.toml"]

# The patched copy of the design, which make eco-source writes from eco/inlet_mpre_eco1
design = "build/eco1/design.json"

[files]
synth = "build/inlet_mpre_eco1/synth.v"
def = "build/inlet_mpre_eco1/final.def"
gds = "build/inlet_mpre_eco1/final.gds"
