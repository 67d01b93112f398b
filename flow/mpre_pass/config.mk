# mpre_pass partition flow settings

MPRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(MPRE_ROOT)/flow/kit.mk
include $(MPRE_ROOT)/flow/mpre_pass/floorplan.mk
include $(MPRE_ROOT)/tools/tools.mk
include $(MPRE_ROOT)/build/grade/mpre_pass.mk
include $(MPRE_ROOT)/build/mpre_pass/outline.mk
export CORE_AREA DIE_AREA

export DESIGN_NAME = mpre_pass
export DESIGN_NICKNAME = mpre_pass
export PLATFORM = asap7
export ASAP7_USE_VT = $(KIT_FLAVOURS)

# Netlist and functional constraints, both placed in the results by the make stage
export SDC_FILE = $(MPRE_ROOT)/constraints/mpre_pass/func.sdc
export MPRE_SDC_FUNC = $(MPRE_ROOT)/constraints/mpre_pass/func.sdc
export MPRE_SDC_SHIFT = $(MPRE_ROOT)/constraints/mpre_pass/shift.sdc

# Corners: slow and fast, each with the typical-only SRAM views
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call macro_libs,$(PASS_MACROS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call macro_libs,$(PASS_MACROS))
export ADDITIONAL_LEFS = $(call macro_lefs,$(PASS_MACROS))
export ADDITIONAL_LIBS = $(call macro_libs,$(PASS_MACROS))
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline from the synthesized area, pins, macros, taps and grid by script
export MPRE_MACRO_HALO MPRE_MACRO_CHANNEL MPRE_PIN_LAYER
export MACRO_ROWS_HALO_X = $(MPRE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MPRE_MACRO_HALO)
export FOOTPRINT_TCL = $(MPRE_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(MPRE_ROOT)/flow/scripts/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MPRE_ROOT)/flow/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(MPRE_ROOT)/flow/scripts/check_macros.tcl
export PDN_TCL = $(MPRE_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(MPRE_ROOT)/flow/scripts/post_pdn.tcl

# Layers: signals on M2 to M6 over the cells' M1, clocks on the grade's layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MPRE_MIN_CLOCK_LAYER = $(GRADE_MIN_CLOCK_LAYER)
export MPRE_MAX_CLOCK_LAYER = $(GRADE_MAX_CLOCK_LAYER)
export MIN_CLK_ROUTING_LAYER = $(GRADE_MIN_CLOCK_LAYER)
export FASTROUTE_TCL = $(MPRE_ROOT)/flow/scripts/routing_layers.tcl
export MPRE_LAYER_ADJUSTMENT = 0.25
export LAYER_PARASITICS_FILE = $(MPRE_ROOT)/flow/scripts/wire_rc.tcl

# Placement
export PLACE_DENSITY = 0.62
export MPRE_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(MPRE_ROOT)/flow/scripts/post_global_place.tcl
export MPRE_REPORTS = $(MPRE_ROOT)/build/mpre_pass

# Clock tree: the tree's own settings, then the functional constraints read
# again and timing repaired in the hook, so that port budgets follow the tree
export CTS_ARGS = $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MPRE_ROOT)/flow/scripts/post_cts.tcl

# Repair margins: hold inside the partition reads a few ps worse in the
# top's flat timing than alone
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Routing: the clock nets above the leaves get the grade's layers by name
export PRE_GLOBAL_ROUTE_TCL = $(PNR_CLOCK_LAYERS_TCL)
export POST_GLOBAL_ROUTE_TCL = $(MPRE_ROOT)/flow/scripts/post_global_route.tcl
