# inlet_mpre floorplan targets

# Die and channels, as flow/scripts/top_outline.py derives them into
# build/inlet_mpre/outline.mk from the placed partition (W x H) and the
# top's synthesis:
#   height  = 2 H + spine + 2 margins
#   width   = west + 4 W + 3 channels + east + 2 margins
#   west    = port strip + 2 stores (33.25 um) + 4 store halos + store channel + partition halo
#   east    = partition halo + east logic block at the row utilization + port strip
#   channel = two partition halos, stretched so that every column starts on
#             both the site grid and the M5 tracks (0.432 um steps)
# Every partition pin faces the spine, so the channels carry no signal and
# hold no row. The store channel, the strip for the west port buffers and
# the east logic block are at least one tapped row piece wide. The spine is
# 12 um, less a part row.
TOP_SPINE := 11.88
TOP_CORE_MARGIN := 1.08

# Keep-outs round the partitions and the record stores
TOP_PARTITION_HALO := 1.08
TOP_STORE_HALO := 2.16

# Rows shorter than this beside a macro get no tap and are dropped
TOP_MIN_ROW := 14.04

# Utilization of the top's own rows, which sizes the store channel and the east
# column; timing-driven placement grows the cells by up to three quarters
TOP_LOGIC_UTILIZATION := 0.3

# Height over width of the east logic block, which is centred on the spine
TOP_EAST_ASPECT := 2.0

# Groups by top-level instance: between the stores, elsewhere in the west
# column, in the east column; the rest lies on the spine
TOP_STORE_CHANNEL_GROUPS := u_ingress u_replay
TOP_WEST_GROUPS := u_lite_regs u_lite_reset_sync
TOP_EAST_GROUPS := u_selector u_output_control u_output_beats u_event_transfer

# Spine stage groups, fenced by column; COLUMN is replaced by 0 to 3
TOP_SPINE_STAGES := u_bc_stageCOLUMN u_result_stageCOLUMN u_cmd_stageCOLUMN u_return_stageCOLUMN

# The core reset synchronizer gates rec_tready on the west edge and bs_tvalid
# on the east edge, so it joins this column's fence on the spine, nearer the
# east edge, whose output budget is the shorter
TOP_CORE_RESET_SYNC := u_core_reset_sync
TOP_CORE_RESET_COLUMN := 1

# Length of the spine's east end that holds no cell, so that the nets into
# the east block have its whole width
TOP_SPINE_MOUTH := 16.2

# A strip of the spine along each row of partitions, and one along the east
# edge, stay outside the fences, for the buffers at the pins
TOP_FENCE_STRIP := 2.16

# Pins: horizontal layer on the west and east edges, vertical on the south edge
TOP_SIDE_PIN_LAYER := M4
TOP_CLOCK_PIN_LAYER := M5

# Supply straps over the whole die, and their bump pitch for the drop analysis
TOP_STRAP_WIDTH := 1.6
TOP_M7_STRAP_WIDTH := 0.544
TOP_STRAP_PITCH := 10.8
TOP_BUMP_PITCH := 50.0

# Largest share of SLVT cells, synthesized and placed
TOP_MAX_SLVT_SHARE := 0.28

# Scan: each chain runs through the partitions in the RTL's series, so that
# no partition input changes, and then sweeps the top's own flops from the
# west column to its scan_out pin on the east edge. The AXI4-Lite clock's
# flops follow the partitions in chain 0 between two lockup latches, and no
# segment starts or ends on a synchronizer's first stage.
TOP_SCAN_MAIN_CLOCK := clk
TOP_SCAN_LOCKUP := DLLx1_ASAP7_75t_L
TOP_SCAN_SYNC_FIRST := *reset_sync.first_stage*

# Clock trunk: SLVT repeaters on the grade's layers from the clock pin up to
# the spine and east along it to the east block, and a tap buffer at each
# column. Each tap drives its two partitions and the root buffers of the
# column's spine stages, one for the registers and one for the clock gates.
# The east block's roots hang on the trunk's last net, and the store
# channel's on column 3's tap through a repeater. Roots stand at the centre
# of their region's sinks. Once the trees are built, pad buffers bring every
# group (each clock gate's registers, each root's free registers, each
# column's partitions and the AXI4-Lite registers) to the latest group's
# mean arrival. Small LVT pads take fewer cells and less spine than fast
# ones, and the last pad of a group, which drives it, is a strong SLVT
# buffer. The top's clock gates are swapped for a strong SLVT gate before
# the trees are built.

# The longest clock wire between two repeaters, derived from the grade's
# 55 ps clock transition at SS with sign-off's extracted M6 and M7 wire in
# the specification (Clocks and timing budgets): about 42 ps at 90 um. The
# trunk's repeaters stand at most this far apart, and so do the store
# channel root feed's.
TOP_CLOCK_WIRE_REACH := 90
TOP_TRUNK_BUFFER := BUFx24_ASAP7_75t_SL
TOP_TRUNK_STEP := $(TOP_CLOCK_WIRE_REACH)

# The longest wire from a tree buffer or gate above the leaves to its load.
# A tree buffer drives a wire about as a trunk repeater does, since the wire
# sets the edge (51.9 ps at 89 um behind a BUFx10), so 75 um keeps about
# 40 ps.
TOP_TREE_WIRE_REACH := 75

TOP_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
TOP_TRUNK_PAD_BUFFER := BUFx2_ASAP7_75t_L
TOP_TRUNK_PAD_STEP := 20
TOP_PAD_DRIVER := BUFx6f_ASAP7_75t_SL
TOP_ROOT_MAX_PADS := 40
TOP_GATE_CELL := ICGx4_ASAP7_75t_SL
