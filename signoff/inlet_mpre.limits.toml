# Limits of the top level, from the specification's requirements.
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 12,000 cells; the partitions are macros here.
cells = 24000

[timing]
max_slew_ns = 0.09

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lite_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test and reset pins in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every pin in scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
# The top's share of the 2% static drop; each partition has the rest.
ir_drop_pct = 1.5
clock_slew_ps = 55

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload: no slice over its cycle budget.
[[goal]]
figure = "bench_slice_overrun_cycles"
max = 0

# Sustained workload: every slice within two bytes of its target.
[[goal]]
figure = "bench_target_gap_bytes"
min = 0
max = 2

# Outline at RTL freeze: 712.746 x 188.460 um, two rows of four partitions
# at their frozen outline with the spine, channels and edge columns.
[[goal]]
figure = "die_area_um2"
max = 134500
