# Limits of the pass partition, from the specification's requirements.
kind = "block"
kit = "asap7"

# Twice the partition's estimate of 27,000 cells.
cells = 54000

[timing]
max_slew_ns = 0.09

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# The partition's share of the 2% static drop; the top has the rest.
ir_drop_pct = 0.5
clock_slew_ps = 55

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 138.294 x 87.210 um, the core that 54% utilization
# gives at 1.6:1 with its margin.
[[goal]]
figure = "die_area_um2"
max = 12100
