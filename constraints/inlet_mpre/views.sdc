# inlet_mpre timing views

# Create both clocks at their functional periods. clk_lite is a clock of
# its own here: the model ties each arc to its clock pin alone, and a clock
# generated from clk would find no path from clk to its pin.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name clk_lite -period 2500 [get_ports clk_lite]

# Load every output as the functional mode does. Inputs, the clocks among
# them, get no driving cell, so that the model holds no driver's delay and
# the chip times its own drivers.
set_load 10 [all_outputs]
