include = "signoff/mpre_pass.limits.toml"
design = "designs/mpre_pass.json"

[files]
synth = "build/mpre_pass/synth.v"
def = "build/mpre_pass/final.def"
gds = "build/mpre_pass/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpre_pass/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpre_pass/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Drop analysis at the specification's macro power, in place of the SRAM
# abstracts' own figures
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# The record stores lie outside the partition, in the top that its bench runs
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# The partition's reset arrives synchronized and registered from the top, so
# test_mode selects nothing inside it; the port keeps the partition's test
# ports the same as the top's
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's test port set; the partition has no reset synchronizer for it to bypass"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# Synthesis drops bit 7 of both chroma flag vectors, which no logic reads, and
# the register check then read the vectors as differing in one of two runs of
# the same RTL (closure runs 1 and 2). The project's equivalence proof shows
# the placed partition equal to the RTL with unknowns taken strictly (run 012).
[[retimed]]
registers = ["u_parser.cb_flags*", "u_parser.cr_flags*"]
reason = "synthesis drops bit 7 of cb_flags and cr_flags, which nothing reads; make equiv-pass proves the placed partition equal to the RTL"

# Partition port budgets: 60% of the period outside for the spine stages
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
