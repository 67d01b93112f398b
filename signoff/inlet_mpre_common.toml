# Sign-off settings that the top's release design and its ECO share
related_clocks = [["clk", "clk_lite"]]

# Partition views: the routed partition, or the placed one for checks before routing
[vars]
views = "final"

[[mode]]
name = "func"
sdc = ["constraints/inlet_mpre/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inlet_mpre/shift.sdc"]

# Drop analysis at the specification's macro power. The command adds
# macro_mw to an SRAM's own Liberty power, so each record store counts at
# that power plus 3 mW. A partition counts at its logic's power with its four
# SRAMs at 1.5 mW each: its run 018 workload gave 18.42 mW with 13.43 mW in
# the SRAMs' Liberty power, so 4.99 + 6.0 = 10.99 mW. The bump sources are in
# inlet_mpre_power.toml.
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.mpre_pass = 11.0

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mpre_pass"
lef = "build/mpre_pass/views-$views/mpre_pass.lef"
gds = "build/mpre_pass/final.gds"
lib = { slow = "build/mpre_pass/views-$views/mpre_pass_slow.lib", fast = "build/mpre_pass/views-$views/mpre_pass_fast.lib", typical = "build/mpre_pass/views-$views/mpre_pass_typical.lib" }

# Every writable register bit lies in bits 2:0 of CONTROL, STATUS or
# COUNTER_CLEAR, so the upper data bits and strobes reach nothing, and the
# protection bits are ignored as the interface allows
[[allow]]
what = "unread_input"
names = ["lite_arprot*", "lite_awprot*", "lite_wdata*", "lite_wstrb*"]
reason = "AXI4-Lite protection bits are ignored, and no register has writable bits above bit 2 of byte 0"

# The clk_lite flip-flops stand in scan chain 0 between two lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of scan chain 0, each clocked by the clock that launches into it and transparent while that clock is low: scan_lockup_clk between the last partition and the clk_lite flip-flops, scan_lockup_clk_lite between those and the top's clk flip-flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after placement"

# Both reset pins are asynchronous outside pins into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_lite_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on both edges in their own domain"

# scan_in reaches only the scan inputs of the first partition's flip-flops,
# which scan_en holds unselected in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs reach only the SI pins of scan flip-flops, through the first partition's scan inputs, which scan_en low leaves unselected in functional mode"
