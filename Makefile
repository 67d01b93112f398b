# INLET-MPRE build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_THREADS ?= 8

include flow/kit.mk
include tools/tools.mk
include flow/mpre_pass/floorplan.mk

.PHONY: all grade synth-pass floorplan-pass place-pass check-floorplan-pass views-pass synth-top floorplan-top place-top check-floorplan-top check-floorplan-top-fails check-grade ci-top ci-flow clean-pass FORCE
.DELETE_ON_ERROR:

all: place-pass

# Views of the hardened partitions, written by make views-pass
block_lefs = $(foreach block,$(1),build/$(block)/views-$(VIEW_SOURCE)/$(block).lef)
block_libs = $(foreach block,$(1),build/$(block)/views-$(VIEW_SOURCE)/$(block)_$(2).lib)

# Every stage writes a key from the content of its inputs, and the key file
# changes only when they do, so make reruns a stage for a changed input and
# never for a newer date alone.
STAGE_KEY := $(PYTHON) flow/scripts/stage_key.py

# Long-life grade
# ---------------

GRADE_DIR := build/grade
GRADE_LEVELS := mpre_pass inlet_mpre
GRADE_FILES := $(foreach level,$(GRADE_LEVELS),$(foreach suffix,sdc mk json,$(GRADE_DIR)/$(level).$(suffix)))

$(GRADE_DIR)/grade.key: FORCE
	@$(STAGE_KEY) $@ scripts/grade.py $(wildcard signoff/*.limits.toml) $(KIT_TECH_LEF) \
	  $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))

$(GRADE_FILES) &: $(GRADE_DIR)/grade.key
	$(PYTHON) scripts/grade.py --out $(GRADE_DIR)
	touch $(GRADE_FILES)

grade: $(GRADE_FILES)

# $(call grade_setting,LEVEL,NAME): one value of a level's grade, read when a recipe runs
grade_setting = $(shell sed -n 's/^$(2) := //p' $(GRADE_DIR)/$(1).mk)

# Partition synthesis
# -------------------

PASS_DIR := build/mpre_pass
# The partition reads only its own files, so a top-level edit leaves its stages alone
PASS_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mpre_pass.json'))['files']))")
ALL_SOURCES := rtl/mpre_pkg.sv $(filter-out rtl/mpre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PASS_SDC := constraints/mpre_pass/func.sdc constraints/mpre_pass/shift.sdc \
  constraints/mpre_pass/ports.sdc constraints/mpre_pass/electrical.sdc $(GRADE_DIR)/mpre_pass.sdc
PASS_VIEWS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SLOW_LIBS) \
  $(call macro_lefs,$(PASS_MACROS)) $(call macro_libs,$(PASS_MACROS))

$(PASS_DIR)/synth.key: FORCE | $(GRADE_FILES)
	@$(STAGE_KEY) $@ --value "$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)" \
	  $(PASS_SOURCES) $(PASS_SDC) $(PASS_VIEWS) tools/synth.tcl tools/tools.mk flow/kit.mk \
	  flow/scripts/netlist_report.py flow/scripts/outline.py flow/mpre_pass/floorplan.mk

$(PASS_DIR)/synth.v $(PASS_DIR)/outline.mk &: $(PASS_DIR)/synth.key
	@echo "synth-pass: synthesizing mpre_pass"
	@$(call synthesize,mpre_pass,$(PASS_DIR),$(PASS_SOURCES),constraints/mpre_pass/func.sdc,$(PASS_MACROS))
	$(PYTHON) flow/scripts/netlist_report.py $(PASS_DIR)/synth.v --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS)) \
	  --macros $(PASS_MACROS) --max-slvt $(MPRE_MAX_SLVT_SHARE) --json $(PASS_DIR)/synth_cells.json \
	  | tee $(PASS_DIR)/synth_cells.txt
	$(PYTHON) flow/scripts/outline.py $(PASS_DIR)/synth_cells.json --out $(PASS_DIR)/outline.mk \
	  --utilization $(MPRE_UTILIZATION) --aspect $(MPRE_ASPECT) --margin $(MPRE_CORE_MARGIN)
	touch $(PASS_DIR)/synth.v $(PASS_DIR)/outline.mk

synth-pass: $(PASS_DIR)/synth.v

# Partition floorplan and placement
# ---------------------------------

PASS_FLOW := $(PASS_DIR)/flow
PASS_RESULTS := $(PASS_FLOW)/results/asap7/mpre_pass/base
PASS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mpre_pass/config.mk \
  WORK_HOME=$(CURDIR)/$(PASS_FLOW) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(KIT_FLOW_DONT_USE)' KEEP_VARS=1

# $(call flow_step,TARGETS,LOG): one flow call, its output kept in the log
flow_step = $(PASS_ORFS) $(1) > $(PASS_DIR)/$(2).log 2>&1 || { tail -30 $(PASS_DIR)/$(2).log; exit 1; }

PASS_FLOOR_SCRIPTS := pins post_floorplan scan_swap check_constraints check_modes macros check_macros pdn \
  post_pdn check_supply routing_layers wire_rc
PASS_PLACE_SCRIPTS := post_global_place scan_stitch check_constraints

$(PASS_DIR)/floorplan.key: FORCE $(PASS_DIR)/synth.v
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(PASS_DIR)/synth.v $(PASS_DIR)/outline.mk \
	  $(PASS_SDC) $(PASS_VIEWS) $(KIT_FAST_LIBS) flow/mpre_pass/config.mk flow/mpre_pass/floorplan.mk \
	  flow/kit.mk tools/tools.mk \
	  $(foreach script,$(PASS_FLOOR_SCRIPTS),flow/scripts/$(script).tcl)

$(PASS_DIR)/floorplan.def: $(PASS_DIR)/floorplan.key
	@echo "floorplan-pass: reading the netlist and both modes' constraints"
	mkdir -p $(PASS_RESULTS)
	cp $(PASS_DIR)/synth.v $(PASS_RESULTS)/1_2_yosys.v
	cp constraints/mpre_pass/func.sdc $(PASS_RESULTS)/1_2_yosys.sdc
	@$(call flow_step,do-1_synth,flow_synth)
	@$(call flow_step,run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_modes.tcl MPRE_MODE=func RUN_LOG_NAME_STEM=check_func,check_func)
	@$(call flow_step,run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_modes.tcl MPRE_MODE=shift RUN_LOG_NAME_STEM=check_shift,check_shift)
	@grep -h "^check_modes:" $(PASS_DIR)/check_func.log $(PASS_DIR)/check_shift.log
	@echo "floorplan-pass: outline, pins, scan swap, macros, taps and grid"
	@$(call flow_step,do-floorplan,floorplan)
	@grep -h "^pins:\|^scan_swap:\|^macros:\|^check_\|^post_pdn:" $(PASS_DIR)/floorplan.log

floorplan-pass: $(PASS_DIR)/floorplan.def

$(PASS_DIR)/place.key: FORCE $(PASS_DIR)/floorplan.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(PASS_DIR)/floorplan.key \
	  $(foreach script,$(PASS_PLACE_SCRIPTS),flow/scripts/$(script).tcl)

$(PASS_DIR)/placed.def: $(PASS_DIR)/place.key
	@echo "place-pass: global placement and placed timing"
	@$(call flow_step,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,place)
	@grep -h "^scan_stitch:\|^check_\|^post_global_place:\|$(PNR_PLACE_SUMMARY)" $(PASS_DIR)/place.log
	@cat $(PASS_DIR)/placed_slack.txt

place-pass: $(PASS_DIR)/placed.def

PASS_CHECK_ARGS = --floorplan-def $(PASS_DIR)/floorplan.def --config flow/mpre_pass/config.mk \
  --floorplan flow/mpre_pass/floorplan.mk --outline $(PASS_DIR)/outline.mk --grade $(GRADE_DIR)/mpre_pass.json \
  --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS))

check-floorplan-pass: $(PASS_DIR)/placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(PASS_DIR)/placed.def $(PASS_CHECK_ARGS)

# Partition clock tree, routing and GDS
# -------------------------------------

PASS_CTS_SCRIPTS := post_cts clock_cells clock_report check_constraints
PASS_ROUTE_SCRIPTS := post_global_route clock_report

$(PASS_DIR)/cts.key: FORCE $(PASS_DIR)/placed.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(PASS_DIR)/place.key \
	  $(foreach script,$(PASS_CTS_SCRIPTS),flow/scripts/$(script).tcl)

$(PASS_DIR)/cts.def: $(PASS_DIR)/cts.key
	@echo "cts-pass: placement repair, detailed placement, clock tree and timing repair"
	@$(call flow_step,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts,cts)
	@grep -h "^check_\|^post_cts:" $(PASS_DIR)/cts.log
	@cat $(PASS_DIR)/cts_clock.txt $(PASS_DIR)/cts_slack.txt

cts-pass: $(PASS_DIR)/cts.def

$(PASS_DIR)/grt.key: FORCE $(PASS_DIR)/cts.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(PASS_DIR)/cts.key \
	  $(foreach script,$(PASS_ROUTE_SCRIPTS),flow/scripts/$(script).tcl) $(PNR_CLOCK_LAYERS_TCL)

$(PASS_DIR)/grt_slack.txt: $(PASS_DIR)/grt.key
	@echo "grt-pass: global routing and timing repair on its parasitics"
	@$(call flow_step,do-5_1_grt,grt)
	@grep -h "overflow\|$(PNR_GLOBAL_ROUTE_SUMMARY)" $(PASS_DIR)/grt.log | tail -3
	@cat $(PASS_DIR)/grt_clock.txt $(PASS_DIR)/grt_slack.txt

grt-pass: $(PASS_DIR)/grt_slack.txt

$(PASS_DIR)/route.key: FORCE $(PASS_DIR)/grt_slack.txt
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(PASS_DIR)/grt.key

PASS_FINAL := $(PASS_DIR)/final.def $(PASS_DIR)/final.gds $(PASS_DIR)/final.v $(PASS_DIR)/final.spef

$(PASS_FINAL) &: $(PASS_DIR)/route.key
	@echo "route-pass: detailed routing, fill cells, extraction and GDS"
	@$(call flow_step,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	@grep -h "$(PNR_DETAIL_ROUTE_SUMMARY)" $(PASS_DIR)/route.log | tail -2
	@$(call flow_step,do-finish,final)
	@$(call flow_step,do-gds,gds)
	cp $(PASS_RESULTS)/6_final.def $(PASS_DIR)/final.def
	cp $(PASS_RESULTS)/6_final.gds $(PASS_DIR)/final.gds
	cp $(PASS_RESULTS)/6_final.v $(PASS_DIR)/final.v
	cp $(PASS_RESULTS)/6_final.spef $(PASS_DIR)/final.spef

route-pass: $(PASS_FINAL)

.PHONY: cts-pass grt-pass route-pass

# Partition views for the top
# ---------------------------

# The top reads the partition as an abstract and one Liberty model a corner,
# written from the routed partition with its parasitics and tree, or from the
# placed one with ideal clocks (VIEW_SOURCE=placed, for the checks that stop
# at placement). Each corner is written in a session of its own, because a
# session with several corners gives every model the slow clock-to-output.
VIEW_SOURCE ?= final
PASS_VIEW_DIR := $(PASS_DIR)/views-$(VIEW_SOURCE)
VIEW_CORNERS := slow fast typical
view_libs_slow := $(KIT_SLOW_LIBS)
view_libs_fast := $(KIT_FAST_LIBS)
view_libs_typical := $(KIT_TYPICAL_LIBS)
PASS_VIEW_FILES := $(call block_lefs,mpre_pass) $(foreach corner,$(VIEW_CORNERS),$(call block_libs,mpre_pass,$(corner)))

ifeq ($(VIEW_SOURCE),placed)
VIEW_INPUT := $(PASS_DIR)/placed.def
VIEW_INPUT_KEY := $(PASS_DIR)/place.key
VIEW_DB := $(PASS_RESULTS)/3_3_place_gp.odb
VIEW_SPEF :=
else
VIEW_INPUT := $(PASS_DIR)/final.def
VIEW_INPUT_KEY := $(PASS_DIR)/route.key $(PASS_DIR)/final.spef
VIEW_DB := $(PASS_RESULTS)/6_final.odb
VIEW_SPEF := $(PASS_DIR)/final.spef
endif

$(PASS_VIEW_DIR)/views.key: FORCE $(VIEW_INPUT)
	@mkdir -p $(PASS_VIEW_DIR)
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(VIEW_SOURCE)" $(VIEW_INPUT_KEY) constraints/mpre_pass/views.sdc \
	  $(GRADE_DIR)/mpre_pass.sdc flow/scripts/timing_views.tcl flow/scripts/wire_rc.tcl $(KIT_TYPICAL_LIBS)

# $(call write_view,CORNER): one corner's model, and the abstract with the slow one
write_view = env VIEW_CORNER=$(1) VIEW_DIR=$(PASS_VIEW_DIR) VIEW_DESIGN=mpre_pass VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) \
  VIEW_CLOCK_FILE=$(PASS_VIEW_DIR)/mpre_pass_clock.mk \
  VIEW_GRADE_SDC=$(GRADE_DIR)/mpre_pass.sdc \
  VIEW_SDC=constraints/mpre_pass/views.sdc VIEW_WIRE_RC=flow/scripts/wire_rc.tcl PLATFORM_DIR=$(KIT_DIR) \
  VIEW_TECH_LEF=$(KIT_TECH_LEF) VIEW_LEFS='$(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS))' \
  VIEW_LIBS='$(view_libs_$(1)) $(call macro_libs,$(PASS_MACROS))' \
  MPRE_MIN_CLOCK_LAYER=$(call grade_setting,mpre_pass,GRADE_MIN_CLOCK_LAYER) \
  MPRE_MAX_CLOCK_LAYER=$(call grade_setting,mpre_pass,GRADE_MAX_CLOCK_LAYER) \
  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/timing_views.tcl \
  > $(PASS_VIEW_DIR)/views_$(1).log 2>&1 || { tail -20 $(PASS_VIEW_DIR)/views_$(1).log; exit 1; }

$(PASS_VIEW_FILES) &: $(PASS_VIEW_DIR)/views.key
	@echo "views-pass: abstract and timing views of the $(VIEW_SOURCE) partition"
	@$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner)) && grep -h "^views:" $(PASS_VIEW_DIR)/views_$(corner).log &&) true
	touch $(PASS_VIEW_FILES)

views-pass: $(PASS_VIEW_FILES)

# Top synthesis
# -------------

TOP_DIR := build/inlet_mpre
TOP_BLOCKS := mpre_pass
TOP_SOURCES := $(ALL_SOURCES)
TOP_SDC := constraints/inlet_mpre/func.sdc constraints/inlet_mpre/shift.sdc constraints/inlet_mpre/ports.sdc \
  constraints/inlet_mpre/electrical.sdc constraints/inlet_mpre/resets.sdc constraints/inlet_mpre/handover.sdc \
  $(GRADE_DIR)/inlet_mpre.sdc
TOP_VIEWS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SLOW_LIBS) $(call macro_lefs,$(TOP_MACROS)) \
  $(call macro_libs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS)) $(call block_libs,$(TOP_BLOCKS),slow)

$(TOP_DIR)/synth.key: FORCE $(PASS_VIEW_FILES) | $(GRADE_FILES)
	@$(STAGE_KEY) $@ --value "$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)" \
	  $(TOP_SOURCES) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/tools.mk flow/kit.mk \
	  flow/scripts/netlist_report.py

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	@echo "synth-top: synthesizing inlet_mpre with the partitions as black boxes"
	@$(call synthesize,inlet_mpre,$(TOP_DIR),$(TOP_SOURCES),constraints/inlet_mpre/func.sdc,$(TOP_MACROS),$(TOP_BLOCKS),1)
	$(PYTHON) flow/scripts/netlist_report.py $(TOP_DIR)/synth.v --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	  $(call block_lefs,$(TOP_BLOCKS)) --macros $(TOP_MACROS) $(TOP_BLOCKS) --max-slvt $(MPRE_MAX_SLVT_SHARE) \
	  --json $(TOP_DIR)/synth_cells.json | tee $(TOP_DIR)/synth_cells.txt
	touch $(TOP_DIR)/synth.v

synth-top: $(TOP_DIR)/synth.v

# Top floorplan and placement
# ---------------------------

TOP_FLOW := $(TOP_DIR)/flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/inlet_mpre/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/inlet_mpre/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_FLOW) PARTITION_VIEWS=$(CURDIR)/$(PASS_VIEW_DIR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(KIT_FLOW_DONT_USE)' KEEP_VARS=1

# $(call top_step,TARGETS,LOG): one flow call of the top, its output kept in the log
top_step = $(TOP_ORFS) $(1) > $(TOP_DIR)/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/$(2).log; exit 1; }

TOP_FLOOR_SCRIPTS := top_pins post_floorplan scan_swap check_constraints check_modes top_macros top_post_macros \
  check_macros top_tapcell top_pdn top_post_pdn top_bumps post_pdn check_supply routing_layers wire_rc top_wire_rc
TOP_PLACE_SCRIPTS := top_post_global_place top_scan_stitch check_constraints

$(TOP_DIR)/outline.mk: $(TOP_DIR)/synth.v $(PASS_DIR)/outline.mk flow/inlet_mpre/floorplan.mk flow/scripts/top_outline.py
	$(PYTHON) flow/scripts/top_outline.py $(TOP_DIR)/synth_cells.json --partition-outline $(PASS_DIR)/outline.mk \
	  --floorplan flow/inlet_mpre/floorplan.mk --store-lef $(call macro_lefs,$(TOP_MACROS)) --out $@

$(TOP_DIR)/floorplan.key: FORCE $(TOP_DIR)/synth.v $(TOP_DIR)/outline.mk
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(TOP_DIR)/synth.v $(TOP_DIR)/outline.mk \
	  $(TOP_SDC) $(TOP_VIEWS) $(KIT_FAST_LIBS) $(call block_libs,$(TOP_BLOCKS),fast) \
	  flow/inlet_mpre/config.mk flow/inlet_mpre/floorplan.mk flow/kit.mk tools/tools.mk \
	  $(foreach script,$(TOP_FLOOR_SCRIPTS),flow/scripts/$(script).tcl)

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.key
	@echo "floorplan-top: reading the netlist and both modes' constraints"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/inlet_mpre/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call top_step,do-1_synth,flow_synth)
	@$(call top_step,run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_modes.tcl MPRE_MODE=func RUN_LOG_NAME_STEM=check_func,check_func)
	@$(call top_step,run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_modes.tcl MPRE_MODE=shift RUN_LOG_NAME_STEM=check_shift,check_shift)
	@grep -h "^check_modes:" $(TOP_DIR)/check_func.log $(TOP_DIR)/check_shift.log
	@echo "floorplan-top: die, pins, scan swap, partitions, stores, fences, taps and grid"
	@$(call top_step,do-floorplan,floorplan)
	@grep -h "^top_pins:\|^scan_swap:\|^top_macros:\|^top_post_macros:\|^top_pdn:\|^top_bumps:\|^check_\|^post_pdn:" $(TOP_DIR)/floorplan.log

floorplan-top: $(TOP_DIR)/floorplan.def

$(TOP_DIR)/place.key: FORCE $(TOP_DIR)/floorplan.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(TOP_DIR)/floorplan.key \
	  $(foreach script,$(TOP_PLACE_SCRIPTS),flow/scripts/$(script).tcl)

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.key
	@echo "place-top: global placement and placed timing"
	@$(call top_step,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,place)
	@grep -h "^check_\|^top_scan_stitch:\|^top_post_global_place:\|$(PNR_PLACE_SUMMARY)" $(TOP_DIR)/place.log
	@cat $(TOP_DIR)/placed_slack.txt

place-top: $(TOP_DIR)/placed.def

# Top clock tree, routing and GDS
# -------------------------------

TOP_CTS_SCRIPTS := drop_fences top_clock_trunk top_post_cts top_clock_repeaters top_clock_pads post_cts clock_cells clock_report check_constraints
TOP_ROUTE_SCRIPTS := post_global_route clock_report top_wire_rc

$(TOP_DIR)/cts.key: FORCE $(TOP_DIR)/placed.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(TOP_DIR)/place.key \
	  $(foreach script,$(TOP_CTS_SCRIPTS),flow/scripts/$(script).tcl)

$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.key
	@echo "cts-top: placement repair, detailed placement, trunk, trees and timing repair"
	@$(call top_step,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts,cts)
	@grep -h "^top_clock_trunk:\|^check_\|^post_cts:" $(TOP_DIR)/cts.log
	@cat $(TOP_DIR)/cts_clock.txt $(TOP_DIR)/cts_slack.txt

cts-top: $(TOP_DIR)/cts.def

$(TOP_DIR)/grt.key: FORCE $(TOP_DIR)/cts.def
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(TOP_DIR)/cts.key \
	  $(foreach script,$(TOP_ROUTE_SCRIPTS),flow/scripts/$(script).tcl) $(PNR_CLOCK_LAYERS_TCL)

$(TOP_DIR)/grt_slack.txt: $(TOP_DIR)/grt.key
	@echo "grt-top: global routing and timing repair on its parasitics"
	@$(call top_step,do-5_1_grt,grt)
	@grep -h "^clock_net_layers:\|$(PNR_GLOBAL_ROUTE_SUMMARY)" $(TOP_DIR)/grt.log | tail -3
	@cat $(TOP_DIR)/grt_clock.txt $(TOP_DIR)/grt_slack.txt

grt-top: $(TOP_DIR)/grt_slack.txt

$(TOP_DIR)/route.key: FORCE $(TOP_DIR)/grt_slack.txt
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(FLOW_THREADS)" $(TOP_DIR)/grt.key $(PNR_ROUTED_REPAIR_TCL) flow/scripts/top_test_nets.tcl flow/scripts/clock_cells.tcl \
	  $(PNR_CLOCK_REROUTE_TCL)

TOP_FINAL := $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef

$(TOP_FINAL) &: $(TOP_DIR)/route.key $(PASS_DIR)/final.gds
	@echo "route-top: detailed routing, fill cells, extraction and GDS"
	@$(call top_step,do-5_2_route,route)
	@grep -h "$(PNR_DETAIL_ROUTE_SUMMARY)" $(TOP_DIR)/route.log | tail -2
	@echo "route-top: clock nets above the leaves that missed their layers, routed again"
	@$(call top_step,run RUN_SCRIPT=$(PNR_CLOCK_REROUTE_TCL) RUN_LOG_NAME_STEM=5_2_clock_reroute,clock_reroute)
	@grep -h "^clock_layer_reroute:\|$(PNR_DETAIL_ROUTE_SUMMARY)\|$(PNR_CLOCK_LAYER_SUMMARY)" $(TOP_DIR)/clock_reroute.log | tail -4
	@$(call top_step,do-5_3_fillcell do-5_route do-5_route.sdc,fill)
	@$(call top_step,do-finish,final)
	@$(call top_step,do-gds,gds)
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_DIR)/final.spef

route-top: $(TOP_FINAL)

.PHONY: cts-top grt-top route-top

TOP_CHECK_ARGS = --top --config flow/inlet_mpre/config.mk --floorplan flow/inlet_mpre/floorplan.mk \
  --outline $(TOP_DIR)/outline.mk --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS))

check-floorplan-top: $(TOP_DIR)/placed.def
	$(PYTHON) scripts/floorplan_check.py --def $(TOP_DIR)/placed.def $(TOP_CHECK_ARGS)

# Run the top's check on a copy of the placed DEF with u_pass3 unmirrored and
# u_pass0 moved 15 um east, and on one with the output control's cells moved
# 400 um west, so that its flops break the chains' west-to-east order; both
# must fail
check-floorplan-top-fails: $(TOP_DIR)/placed.def
	perl -pe 's/^(\s*- u_pass3 mpre_pass .*\)) FS /$$1 N /; s/^(\s*- u_pass0 mpre_pass \+ FIXED \( )(\d+)/$$1.($$2 + 15000)/e' \
	  $(TOP_DIR)/placed.def > $(TOP_DIR)/placed_bad.def
	if $(PYTHON) scripts/floorplan_check.py --def $(TOP_DIR)/placed_bad.def $(TOP_CHECK_ARGS); then \
	  echo "check-floorplan-top-fails: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-top-fails: the check refused the bad floorplan, as it must"; fi
	perl -pe 's/^(\s*- u_output_control\S* \S+ \+ PLACED \( )(\d+)/$$1.($$2 - 400000)/e' \
	  $(TOP_DIR)/placed.def > $(TOP_DIR)/placed_bad_chains.def
	@if cmp -s $(TOP_DIR)/placed.def $(TOP_DIR)/placed_bad_chains.def; then echo "check-floorplan-top-fails: no cell was moved"; exit 1; fi
	$(PYTHON) scripts/floorplan_check.py --def $(TOP_DIR)/placed_bad_chains.def $(TOP_CHECK_ARGS) \
	  > $(TOP_DIR)/placed_bad_chains.log; status=$$?; tail -3 $(TOP_DIR)/placed_bad_chains.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL: scan chain order" $(TOP_DIR)/placed_bad_chains.log; then \
	    echo "check-floorplan-top-fails: the check passed chains out of order"; exit 1; fi
	@echo "check-floorplan-top-fails: the check refused the chains out of order, as it must"

# Checks for CI
# -------------

# Run the grade on a copy of the kit that lacks one Liberty file, which must fail
check-grade: grade
	rm -rf build/check_grade && mkdir -p build/check_grade/kit/lib/NLDM build/check_grade/kit/lef
	ln -s $(KIT_LIB_DIR)/* build/check_grade/kit/lib/NLDM/
	ln -s $(KIT_LEF_DIR)/* build/check_grade/kit/lef/
	rm build/check_grade/kit/lib/NLDM/$(notdir $(lastword $(KIT_FAST_LIBS)))
	if $(PYTHON) scripts/grade.py --platform build/check_grade/kit --out build/check_grade/out; then \
	  echo "check-grade: the grade passed without a Liberty file"; exit 1; \
	else echo "check-grade: the grade refused the incomplete kit, as it must"; fi

ci-top: place-top check-floorplan-top check-floorplan-top-fails

ci-flow: check-grade place-pass check-floorplan-pass ci-top

clean-pass:
	rm -rf $(PASS_DIR)

FORCE:

# Layout pictures
# ---------------

# The pictures are committed, so that the guide shows the latest routed levels
doc/images/inlet_mpre_routed.png: $(TOP_DIR)/final.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(TOP_DIR)/final.def --out $@ --trunk 'clock_(trunk_net|column|root_feed)' --label mpre_pass \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS))

doc/images/mpre_pass_routed.png: $(PASS_DIR)/final.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(PASS_DIR)/final.def --out $@ --width 600 \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS))

pictures: doc/images/inlet_mpre_routed.png doc/images/mpre_pass_routed.png

.PHONY: pictures

include tools/equivalence.mk
-include tools/scan_sim.mk
-include scripts/checks.mk
include scripts/eco_checks.mk
-include flow/flat.mk
include flow/eco.mk
include tests/tests.mk

# Sign-off of both levels
# -----------------------

# make signoff builds both levels to GDS and the top's ECO from the routed
# top, runs the sign-off command on the partition, the top and the ECO, and
# runs the project's own checks on the release design and on the ECO design.
# Every step runs even when an earlier one fails, and the target fails if any
# did.
SIGNOFF_THREADS ?= 8
# --record writes each level's figures to runs/signoff.csv for the next runs to match
SIGNOFF_RECORD ?=
# --release applies the release bars, under which no item may stay open and
# the figures must match runs/signoff.csv, so it cannot be given with --record
SIGNOFF_RELEASE ?=
SIGNOFF_LEVELS := mpre_pass inlet_mpre inlet_mpre_eco1
OWN_CHECKS := release-layouts release-layouts-fails check-floorplan-pass-final check-floorplan-top-final \
  clock-layers-pass clock-layers-top clock-layers-fails slvt-share slvt-share-fails ir-sum ir-sum-fails \
  scan-shift-pass scan-shift-top scan-shift-fails four-state-pass four-state-top four-state-fails \
  flat-timing flat-timing-fails flat-clock flat-clock-fails clock-transition clock-transition-fails \
  power-sources-current power-sources-current-fails $(ECO_CHECKS)

signoff-layouts: route-pass views-pass route-top route-top-eco

signoff: signoff-layouts
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > build/signoff_$$level.log 2>&1; \
	  tail -1 build/signoff_$$level.log; \
	  grep -q "^SIGNOFF PASS" build/signoff_$$level.log || failed="$$failed $$level"; \
	  grep -E "^(FAIL|ERROR|OPEN) " build/signoff_$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check > build/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -v "^make.*: \*\*\* " build/$$check.log | tail -2; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level, the ECO and every own check passed"

# Own floorplan checks on the routed layouts: utilization, channels, pins and chains
check-floorplan-pass-final: $(PASS_DIR)/final.def
	$(PYTHON) scripts/floorplan_check.py --def $(PASS_DIR)/final.def $(PASS_CHECK_ARGS)

check-floorplan-top-final: $(TOP_DIR)/final.def
	$(PYTHON) scripts/floorplan_check.py --def $(TOP_DIR)/final.def $(TOP_CHECK_ARGS)

# Hand-off views
# --------------

# make handoff writes the views from the signed-off layouts and stops if one
# is missing. It never builds a layout, so that the views are those that the
# sign-off judged.
HANDOFF_DIR := build/handoff
# The top's views come from the ECO's layout, the product since release 1.2
HANDOFF_TOP_DB = $(ECO_RESULTS)/6_final.odb
HANDOFF_TOP_LAYOUT = $(ECO_DIR)
HANDOFF_LOGS := build/handoff_logs
HANDOFF_THREADS := 4
RUN ?= unrecorded
HANDOFF_PASS := $(HANDOFF_DIR)/mpre_pass
HANDOFF_TOP := $(HANDOFF_DIR)/inlet_mpre
SIGNED_PASS_VIEWS := $(PASS_DIR)/views-final
HANDOFF_INPUTS := $(PASS_RESULTS)/6_final.odb $(PASS_DIR)/final.gds $(PASS_DIR)/final.spef $(SIGNED_PASS_VIEWS)/mpre_pass.lef \
  $(SIGNED_PASS_VIEWS)/mpre_pass_clock.mk $(foreach corner,$(VIEW_CORNERS),$(SIGNED_PASS_VIEWS)/mpre_pass_$(corner).lib) \
  $(HANDOFF_TOP_DB) $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_TOP_LAYOUT)/final.spef \
  $(GRADE_DIR)/mpre_pass.sdc $(GRADE_DIR)/inlet_mpre.sdc $(GRADE_DIR)/mpre_pass.mk $(GRADE_DIR)/inlet_mpre.mk

HANDOFF_VIEWS := $(foreach level,mpre_pass inlet_mpre,$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
    $(level)/$(level)_pg.v $(level)/$(level).spef $(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(corner).lib)) \
  inlet_mpre/inlet_mpre.def mpre_pass/mpre_pass_clock.mk \
  $(wildcard constraints/mpre_pass/*.sdc constraints/inlet_mpre/*.sdc) \
  grade/grade.py $(foreach level,mpre_pass inlet_mpre,grade/$(level).sdc grade/$(level).mk)

# $(call handoff_layout,LEVEL,DATABASE,LEFS): one level's netlists
handoff_layout = env HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_DB=$(2) HANDOFF_TECH_LEF=$(KIT_TECH_LEF) \
  HANDOFF_LEFS='$(3)' \
  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_layout.tcl \
  > $(HANDOFF_LOGS)/layout_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/layout_$(1).log; exit 1; }

# $(call top_model,CORNER): the top's graded model of one corner, with the
# partition's signed-off model of the same corner, and its abstract with the
# slow one
top_model = env VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_TOP) VIEW_DESIGN=inlet_mpre VIEW_DB=$(HANDOFF_TOP_DB) \
  VIEW_SPEF=$(HANDOFF_TOP_LAYOUT)/final.spef VIEW_SDC=constraints/inlet_mpre/views.sdc VIEW_GRADE_SDC=$(GRADE_DIR)/inlet_mpre.sdc \
  VIEW_TECH_LEF=$(KIT_TECH_LEF) VIEW_LEFS='$(TOP_HANDOFF_LEFS)' \
  VIEW_LIBS='$(view_libs_$(1)) $(call macro_libs,$(TOP_MACROS)) $(SIGNED_PASS_VIEWS)/mpre_pass_$(1).lib' \
  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/timing_views.tcl \
  > $(HANDOFF_LOGS)/model_inlet_mpre_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/model_inlet_mpre_$(1).log; exit 1; }

PASS_HANDOFF_LEFS = $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS))
TOP_HANDOFF_LEFS = $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(SIGNED_PASS_VIEWS)/mpre_pass.lef

# The whole sign-off runs of the two levels whose views are handed off,
# each of which must have passed (run 024 wrote views of an ECO layout that
# had failed, when only the inputs' presence was checked)
HANDOFF_REPORTS = build/signoff/mpre_pass/report.json $(ECO_SIGNOFF_DIR)/report.json

handoff:
	@start=$$(date +%s); \
	for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: missing $$input; build and sign off the layouts first"; exit 1; }; \
	done; \
	$(PYTHON) scripts/signed_off.py $(HANDOFF_REPORTS) || { echo "handoff: a level is not signed off"; exit 1; }; \
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS); \
	mkdir -p $(HANDOFF_PASS) $(HANDOFF_TOP) $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/grade $(HANDOFF_LOGS); \
	echo "handoff: netlists of both levels"; \
	$(call handoff_layout,mpre_pass,$(PASS_RESULTS)/6_final.odb,$(PASS_HANDOFF_LEFS)) && \
	$(call handoff_layout,inlet_mpre,$(HANDOFF_TOP_DB),$(TOP_HANDOFF_LEFS)) && \
	echo "handoff: graded models and abstract of the top, one session a corner" && \
	$(foreach corner,$(VIEW_CORNERS),$(call top_model,$(corner)) &&) \
	grep -h "^handoff:" $(HANDOFF_LOGS)/layout_*.log && \
	grep -h "^views: wrote" $(HANDOFF_LOGS)/model_*.log && \
	grep -H "$(PNR_UNANNOTATED_SUMMARY)" $(HANDOFF_LOGS)/model_*_slow.log && \
	echo "handoff: layouts, parasitics, the partition's signed-off views, and the constraints" && \
	cp $(PASS_DIR)/final.gds $(HANDOFF_PASS)/mpre_pass.gds && \
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_TOP)/inlet_mpre.gds && \
	cp $(PASS_DIR)/final.spef $(HANDOFF_PASS)/mpre_pass.spef && \
	cp $(HANDOFF_TOP_LAYOUT)/final.spef $(HANDOFF_TOP)/inlet_mpre.spef && \
	cp $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP)/inlet_mpre.def && \
	cp $(SIGNED_PASS_VIEWS)/mpre_pass.lef $(SIGNED_PASS_VIEWS)/mpre_pass_clock.mk \
	  $(foreach corner,$(VIEW_CORNERS),$(SIGNED_PASS_VIEWS)/mpre_pass_$(corner).lib) $(HANDOFF_PASS)/ && \
	cp -r constraints/mpre_pass constraints/inlet_mpre $(HANDOFF_DIR)/constraints/ && \
	cp scripts/grade.py $(GRADE_DIR)/mpre_pass.sdc $(GRADE_DIR)/mpre_pass.mk $(GRADE_DIR)/inlet_mpre.sdc \
	  $(GRADE_DIR)/inlet_mpre.mk $(HANDOFF_DIR)/grade/ && \
	$(handoff_checks) && \
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) --run '$(RUN)' \
	  --kit $(KIT_TECH_LEF) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS)) \
	  --notes flow/handoff_notes.txt && \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"

# Check the views in build/handoff: the partition merged into the top's GDS,
# the top's pins and supply in its abstract, and each level's models
handoff_checks = $(PYTHON_EXE) scripts/handoff_check.py gds $(HANDOFF_TOP)/inlet_mpre.gds --top inlet_mpre \
    --block mpre_pass --block-gds $(HANDOFF_PASS)/mpre_pass.gds --copies 8 --allow-empty 'fake.*' && \
  $(PYTHON) scripts/handoff_check.py lef $(HANDOFF_TOP)/inlet_mpre.lef --def $(HANDOFF_TOP_LAYOUT)/final.def \
    --edges west east --clocks clk clk_lite --clock-edge south --supply-layers M8 M9 --strap-layer M9 && \
  $(PYTHON) scripts/handoff_check.py liberty $(foreach corner,$(VIEW_CORNERS),--$(corner) $(HANDOFF_PASS)/mpre_pass_$(corner).lib) \
    --sdc constraints/mpre_pass/views.sdc $(GRADE_DIR)/mpre_pass.sdc --pin bc_room && \
  $(PYTHON) scripts/handoff_check.py liberty $(foreach corner,$(VIEW_CORNERS),--$(corner) $(HANDOFF_TOP)/inlet_mpre_$(corner).lib) \
    --sdc constraints/inlet_mpre/views.sdc $(GRADE_DIR)/inlet_mpre.sdc --pin bs_tlast

handoff-checks:
	$(handoff_checks)

# Run each hand-off check on a bad copy, which must fail: the manifest on the
# views without the top's fast model and with an empty partition abstract,
# the top's models with the slow one given as the fast one, the models with
# the functional constraints, whose inputs have a driving cell, the top's
# abstract without its clk pin, and the top's GDS with the partition's cell
# emptied
HANDOFF_FAILS := build/handoff_fails

# $(call must_fail,NAME,COMMAND): run a check on a bad input
must_fail = if $(2); then echo "handoff-checks-fails: $(1) passed a bad input"; exit 1; \
  else echo "handoff-checks-fails: $(1) refused the bad input, as it must"; fi

# The sign-off gate must refuse a report whose verdict is not PASS
handoff-gate-fails:
	mkdir -p $(CHECKS_DIR)
	echo '{"verdict": "FAIL"}' > $(CHECKS_DIR)/failed_report.json
	@if $(PYTHON) scripts/signed_off.py $(CHECKS_DIR)/failed_report.json; then \
	  echo "handoff-gate-fails: the gate passed a failed sign-off"; exit 1; \
	else echo "handoff-gate-fails: the gate refused the failed sign-off, as it must"; fi

handoff-checks-fails:
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_FAILS)/views
	rm -f $(HANDOFF_FAILS)/views/MANIFEST.txt $(HANDOFF_FAILS)/views/inlet_mpre/inlet_mpre_fast.lib
	rm $(HANDOFF_FAILS)/views/mpre_pass/mpre_pass.lef && touch $(HANDOFF_FAILS)/views/mpre_pass/mpre_pass.lef
	@$(call must_fail,manifest,$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_FAILS)/views --views $(HANDOFF_VIEWS))
	@$(call must_fail,models across corners,$(PYTHON) scripts/handoff_check.py liberty --slow $(HANDOFF_TOP)/inlet_mpre_slow.lib \
	  --typical $(HANDOFF_TOP)/inlet_mpre_typical.lib --fast $(HANDOFF_TOP)/inlet_mpre_slow.lib --sdc constraints/inlet_mpre/views.sdc)
	@$(call must_fail,models' drivers,$(PYTHON) scripts/handoff_check.py liberty $(foreach corner,$(VIEW_CORNERS),--$(corner) \
	  $(HANDOFF_TOP)/inlet_mpre_$(corner).lib) --sdc constraints/inlet_mpre/func.sdc)
	awk '/^  PIN clk$$/ {skip = 1} !skip {print} /^  END clk$$/ {skip = 0}' $(HANDOFF_TOP)/inlet_mpre.lef > $(HANDOFF_FAILS)/inlet_mpre.lef
	@$(call must_fail,abstract,$(PYTHON) scripts/handoff_check.py lef $(HANDOFF_FAILS)/inlet_mpre.lef --def $(HANDOFF_TOP_LAYOUT)/final.def \
	  --edges west east --clocks clk clk_lite --clock-edge south --supply-layers M8 M9 --strap-layer M9)
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_TOP)/inlet_mpre.gds'); \
	  layout.cell('mpre_pass').clear(); layout.write('$(HANDOFF_FAILS)/inlet_mpre.gds')"
	@$(call must_fail,merged GDS,$(PYTHON_EXE) scripts/handoff_check.py gds $(HANDOFF_FAILS)/inlet_mpre.gds --top inlet_mpre \
	  --block mpre_pass --block-gds $(HANDOFF_PASS)/mpre_pass.gds --copies 8)

.PHONY: signoff signoff-layouts check-floorplan-pass-final check-floorplan-top-final handoff handoff-checks handoff-checks-fails \
  handoff-gate-fails
