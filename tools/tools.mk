# Team tools: gatesyn, laypnr, poppy and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Place and route runs in the flow scripts through laypnr
export OPENROAD_EXE := $(LAYPNR)

# Synthesis settings
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SCRIPT := $(TOOLS_DIR)synth.tcl

# $(call synthesize,TOP,OUT,SOURCES,SDC,MACROS[,BLOCKS[,MODULE_NAMES]]): one synthesis run
# into OUT; BLOCKS are hardened partitions, black boxes with the views of block_lefs and
# block_libs, and MODULE_NAMES=1 names every cell by the path of its module
synthesize = env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' SYNTH_MODULE_NAMES='$(7)' \
  SYNTH_INCLUDE=rtl SYNTH_SDC_DIRS='constraints build/grade /opt/signoff' \
  SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
  SYNTH_TECH_LEF='$(KIT_TECH_LEF)' SYNTH_CELL_LEFS='$(KIT_CELL_LEFS)' \
  SYNTH_MACRO_LEFS='$(call macro_lefs,$(5)) $(call block_lefs,$(6))' SYNTH_BLACKBOXES='$(6)' \
  SYNTH_CELL_LIBS='$(KIT_SLOW_LIBS)' SYNTH_MACRO_LIBS='$(call macro_libs,$(5)) $(call block_libs,$(6),slow)' \
  SYNTH_DONT_USE='$(KIT_DONT_USE)' \
  $(GATESYN) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }

# Clock tree options of the router's tree builder; without a skew bound it
# spends skew on timing
PNR_CTS_ARGS := -repair_clock_nets -max_skew 30 -buf_list {$(KIT_CLOCK_BUFFERS)} -root_buf $(KIT_CLOCK_ROOT)

# Layer range for the clock nets above the leaves, which the router's own
# clock range leaves out where they reach clock gates
PNR_CLOCK_LAYERS_TCL := $(abspath $(TOOLS_DIR)clock_net_layers.tcl)

# Repair on the routed design
PNR_ROUTED_REPAIR_TCL := $(abspath $(TOOLS_DIR)post_route_repair.tcl)

# Clock nets above the leaves that the router left off their layers, routed
# again ahead of their neighbours on the routed design
PNR_CLOCK_REROUTE_TCL := $(abspath $(TOOLS_DIR)clock_layer_reroute.tcl)

# Time-limited detailed routing and the wiring check of the top's ECO stage
PNR_ECO_CHECKS_TCL := $(abspath $(TOOLS_DIR)eco_route_checks.tcl)

SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)

# Lines of the tools' logs that the Makefile shows after each stage: the
# placer's overflow, the global router's overflow, the detailed router's
# violation count, the layer check of the clock nets, and the timer's count
# of drivers without parasitics
PNR_PLACE_SUMMARY := GPL-1014
PNR_GLOBAL_ROUTE_SUMMARY := GRT-0096
PNR_DETAIL_ROUTE_SUMMARY := DRT-0199\|Number of violations
PNR_CLOCK_LAYER_SUMMARY := nets miss
PNR_UNANNOTATED_SUMMARY := ^Found [0-9]* unannotated drivers
