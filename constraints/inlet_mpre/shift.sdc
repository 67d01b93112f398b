# inlet_mpre scan shift mode

# Create both shift clocks, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_lite -period 10000 [get_ports clk_lite]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_lite}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# Apply the long-life grade
source build/grade/inlet_mpre.sdc

# Shift holds scan_en and test_mode high, which also hands each reset to its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports
source constraints/inlet_mpre/ports.sdc
source constraints/inlet_mpre/electrical.sdc

# Budget every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]
set core_inputs [concat $record_inputs $bitstream_inputs $test_inputs $core_reset]
set core_outputs [concat $record_outputs $bitstream_outputs $test_outputs]
set lite_inputs [concat $lite_inputs $lite_reset]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$lite -max 4000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 4000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# The tester holds both resets steady through shift, so the reset pins are
# asynchronous to the shift clocks: bound them by one shift period, measured
# without clock latency, and give them no hold check. Timed as synchronous,
# the synchronizers' first stages next to the pins missed hold by up to 57 ps,
# although scan_en selects SI there and no flip-flop samples their D.
set_max_delay 10000 -ignore_clock_latency -from [concat $core_reset $lite_reset]
set_false_path -hold -from [concat $core_reset $lite_reset]
