# inlet_mpre top flow settings

MPRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(MPRE_ROOT)/flow/kit.mk
include $(MPRE_ROOT)/flow/inlet_mpre/floorplan.mk
include $(MPRE_ROOT)/tools/tools.mk
include $(MPRE_ROOT)/build/grade/inlet_mpre.mk
include $(MPRE_ROOT)/build/inlet_mpre/outline.mk
export CORE_AREA DIE_AREA

export DESIGN_NAME = inlet_mpre
export DESIGN_NICKNAME = inlet_mpre
export PLATFORM = asap7
export ASAP7_USE_VT = $(KIT_FLAVOURS)

# Netlist and functional constraints, both placed in the results by the make stage
export SDC_FILE = $(MPRE_ROOT)/constraints/inlet_mpre/func.sdc
export MPRE_SDC_FUNC = $(MPRE_ROOT)/constraints/inlet_mpre/func.sdc
export MPRE_SDC_SHIFT = $(MPRE_ROOT)/constraints/inlet_mpre/shift.sdc
export MPRE_SDC_AFTER_SWAP = $(MPRE_ROOT)/constraints/inlet_mpre/handover.sdc

# Views of the routed partition unless the make call names others
PARTITION_VIEWS ?= $(MPRE_ROOT)/build/mpre_pass/views-final

# The partition's insertion delay, which the top's own registers are padded to
-include $(PARTITION_VIEWS)/mpre_pass_clock.mk
export PARTITION_CLOCK_MEAN

# Corners: slow and fast, each with the record stores' typical-only view and
# the partition's model of that corner
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(PARTITION_VIEWS)/mpre_pass_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call macro_libs,$(TOP_MACROS)) $(PARTITION_VIEWS)/mpre_pass_fast.lib
export ADDITIONAL_LEFS = $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_VIEWS)/mpre_pass.lef
export ADDITIONAL_LIBS = $(call macro_libs,$(TOP_MACROS)) $(PARTITION_VIEWS)/mpre_pass_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# The routed partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(MPRE_ROOT)/build/mpre_pass/final.gds

# Floorplan: die from the partition, pins by edge, partitions and stores by
# script, spine fences, taps and the M8 and M9 grid
export TOP_SPINE TOP_CHANNEL TOP_PARTITION_HALO TOP_STORE_HALO TOP_MIN_ROW TOP_FENCE_STRIP
export TOP_PARTITION_WIDTH TOP_PARTITION_HEIGHT TOP_STORE_CHANNEL TOP_STORE_Y TOP_WEST_WIDTH TOP_EAST_WIDTH
export TOP_EAST_FENCE_HEIGHT TOP_SPINE_MOUTH
export TOP_SPINE_STAGES TOP_CORE_RESET_SYNC TOP_CORE_RESET_COLUMN TOP_EAST_GROUPS TOP_WEST_GROUPS TOP_STORE_CHANNEL_GROUPS TOP_SIDE_PIN_LAYER TOP_CLOCK_PIN_LAYER
export TOP_STRAP_WIDTH TOP_M7_STRAP_WIDTH TOP_STRAP_PITCH TOP_BUMP_PITCH
export MACRO_ROWS_HALO_X = $(TOP_PARTITION_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_PARTITION_HALO)
export MACRO_PLACE_HALO = 0 0
export FOOTPRINT_TCL = $(MPRE_ROOT)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(MPRE_ROOT)/flow/scripts/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MPRE_ROOT)/flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(MPRE_ROOT)/flow/scripts/top_post_macros.tcl
export TAPCELL_TCL = $(MPRE_ROOT)/flow/scripts/top_tapcell.tcl
export PDN_TCL = $(MPRE_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(MPRE_ROOT)/flow/scripts/top_post_pdn.tcl
export MPRE_SUPPLY_PIN_LAYER = M9

# Layers: signals on M2 to M7 over the cells' M1, clocks on the grade's
# layers, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MPRE_MIN_CLOCK_LAYER = $(GRADE_MIN_CLOCK_LAYER)
export MPRE_MAX_CLOCK_LAYER = $(GRADE_MAX_CLOCK_LAYER)
export MIN_CLK_ROUTING_LAYER = $(GRADE_MIN_CLOCK_LAYER)
export FASTROUTE_TCL = $(MPRE_ROOT)/flow/scripts/routing_layers.tcl

# Keep a tenth of each layer's tracks in reserve, not a quarter: about 640
# nets run east along the spine past column 0, and at a quarter the router
# counts 543 tracks there
export MPRE_LAYER_ADJUSTMENT = 0.10
export LAYER_PARASITICS_FILE = $(MPRE_ROOT)/flow/scripts/top_wire_rc.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export MPRE_SCAN_CHAINS = 8
export TOP_SCAN_MAIN_CLOCK TOP_SCAN_LOCKUP TOP_SCAN_SYNC_FIRST
export POST_GLOBAL_PLACE_TCL = $(MPRE_ROOT)/flow/scripts/top_post_global_place.tcl
export MPRE_REPORTS = $(MPRE_ROOT)/build/inlet_mpre
export GRADE_CLOCK_TRANSITION_PS

# Placement repair: the fences are dropped before detailed placement
export POST_RESIZE_TCL = $(MPRE_ROOT)/flow/scripts/drop_fences.tcl

# Clock tree: the trunk and taps by script, trees below the taps, the clock
# gates and clk_lite by the tree builder, then the functional constraints
# read again and timing repaired in the hook
export TOP_CLOCK_WIRE_REACH TOP_TREE_WIRE_REACH TOP_TRUNK_BUFFER TOP_TRUNK_STEP TOP_ROOT_BUFFER TOP_TRUNK_PAD_BUFFER TOP_TRUNK_PAD_STEP TOP_ROOT_MAX_PADS TOP_PAD_DRIVER TOP_GATE_CELL
export PRE_CTS_TCL = $(MPRE_ROOT)/flow/scripts/top_clock_trunk.tcl
export CTS_ARGS = $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MPRE_ROOT)/flow/scripts/top_post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing: the clock nets above the leaves get the grade's layers by name.
# Repair after global routing is left out at the top: it buffered about
# 6,800 nets into and over the partitions for a crosstalk margin that no
# limit asks for, and the buffers overflowed the spine. Limits are repaired
# on the routed design instead.
export PRE_GLOBAL_ROUTE_TCL = $(PNR_CLOCK_LAYERS_TCL)
export POST_GLOBAL_ROUTE_TCL = $(MPRE_ROOT)/flow/scripts/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTED_REPAIR_TCL)
export MPRE_TEST_NETS_TCL = $(MPRE_ROOT)/flow/scripts/top_test_nets.tcl
export MPRE_CLOCK_CELLS_TCL = $(MPRE_ROOT)/flow/scripts/clock_cells.tcl

# Final report: M8 and M9 need their resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(MPRE_ROOT)/flow/scripts/top_wire_rc.tcl
