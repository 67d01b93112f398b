include = ["signoff/inlet_mpre.limits.toml", "signoff/inlet_mpre_common.toml", "signoff/inlet_mpre_power.toml", "signoff/inlet_mpre_eco1_frozen.toml"]

# The patched copy of the design, which make eco-source writes from eco/inlet_mpre_eco1
design = "build/eco1/design.json"

[files]
synth = "build/inlet_mpre_eco1/synth.v"
def = "build/inlet_mpre_eco1/final.def"
gds = "build/inlet_mpre_eco1/final.gds"

# The ECO's own targets, each bounded by what the patch needs (derived in
# run 025). Cells added: the patch brings 981 cells (895 copied gates and
# 86 flops); the base flow placed 27,252 logic cells for the top's 11,508
# synthesized ones, 2.37 each, and the ECO, which cannot place again what its
# cones connect to, may use half as much again: 981 x 2.37 x 1.5 = 3,487.
[[goal]]
figure = "cells_added"
max = 3500

# Nets rerouted: the nets whose pins the stage changes (3,928 in run 025:
# the cones' new nets, the repeaters' and the repairs', and the start nets
# that gained or lost a pin), and at most one neighbour for each that the
# incremental router moves out of its way.
[[goal]]
figure = "nets_rerouted"
max = 7900
