# inlet_mpre functional mode

# Create the core clock
create_clock -name clk -period 1250 [get_ports clk]

# clk_lite is clk divided by two outside the block, rising on every other clk
# edge, so it is declared as generated from clk to time the crossings as
# synchronous paths.
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 [get_ports clk_lite]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_lite}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# Apply the long-life grade
source build/grade/inlet_mpre.sdc

# test_mode is low in functional mode, which puts the reset synchronizers between the reset pins and the logic
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional mode, so the scan flops' select inputs and the
# clock gates' test enables carry no functional data
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
source constraints/inlet_mpre/ports.sdc
source constraints/inlet_mpre/electrical.sdc

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]

# Record stream
set_input_delay {*}$core -max 450 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 450 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# Bitstream
set_input_delay {*}$core -max 650 $bitstream_inputs
set_input_delay {*}$core -min 0 $bitstream_inputs
set_output_delay {*}$core -max 650 $bitstream_outputs
set_output_delay {*}$core -min 0 $bitstream_outputs

# AXI4-Lite
set_input_delay {*}$lite -max 1250 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 1100 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# Test pins at 40% of their clock's period
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# Reset pins at 40% of their clock's period, from the clock's edge at its pin.
# They are asynchronous and bounded by a maximum delay without clock latency
# in resets.sdc, and a delay counted from the tree's mean arrival would add
# the whole tree to that bound.
set_input_delay -clock clk -max 500 $core_reset
set_input_delay -clock clk -min 0 $core_reset
set_input_delay -clock clk_lite -max 1000 $lite_reset
set_input_delay -clock clk_lite -min 0 $lite_reset

source constraints/inlet_mpre/resets.sdc

source constraints/inlet_mpre/handover.sdc
