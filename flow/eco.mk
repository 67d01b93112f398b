# Functional ECO of the top

ECO_NAME := eco1
ECO_PATCH_DIR := eco/inlet_mpre_$(ECO_NAME)
ECO_RTL_PATCH ?= $(ECO_PATCH_DIR)/rtl.patch
ECO_TESTS_PATCH ?= $(ECO_PATCH_DIR)/tests.patch
ECO_SOURCE_DIR := build/$(ECO_NAME)/src
ECO_DIR := build/inlet_mpre_$(ECO_NAME)

# The router's thread count is fixed, because a run repeats exactly only at
# the same count
ECO_THREADS := 8

# The patched sources in the order of the top's synthesis, read when a
# recipe runs, so that a module that the patch adds is among them
ECO_SOURCES = $(ECO_SOURCE_DIR)/rtl/mpre_pkg.sv $(filter-out $(ECO_SOURCE_DIR)/rtl/mpre_pkg.sv,$(sort $(shell ls $(ECO_SOURCE_DIR)/rtl/*.sv)))

.PHONY: eco-source synth-top-eco route-top-eco

# Patched sources
# ---------------

eco-source:
	@test -f $(ECO_RTL_PATCH) || { echo "eco-source: no RTL patch $(ECO_RTL_PATCH)"; exit 1; }
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model tests design.json $(ECO_SOURCE_DIR)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -i $(abspath $(ECO_RTL_PATCH))
	@if [ -f $(ECO_TESTS_PATCH) ]; then \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -i $(abspath $(ECO_TESTS_PATCH)); \
	else echo "eco-source: no test patch, tests as in the release"; fi
	$(PYTHON) flow/scripts/eco_design.py $(ECO_SOURCE_DIR) --out build/$(ECO_NAME)/design.json
	@echo "eco-source: patched sources in $(ECO_SOURCE_DIR)"

# Patched top synthesis
# ---------------------

$(ECO_DIR)/synth.key: FORCE eco-source $(PASS_VIEW_FILES) | $(GRADE_FILES)
	@$(STAGE_KEY) $@ --value "$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)" \
	  $(ECO_SOURCES) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/tools.mk flow/kit.mk \
	  flow/scripts/netlist_report.py

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key
	@echo "synth-top-eco: synthesizing the patched inlet_mpre with the partitions as black boxes"
	mkdir -p $(ECO_DIR)
	@$(call synthesize,inlet_mpre,$(ECO_DIR),$(ECO_SOURCES),constraints/inlet_mpre/func.sdc,$(TOP_MACROS),$(TOP_BLOCKS),1)
	$(PYTHON) flow/scripts/netlist_report.py $(ECO_DIR)/synth.v --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	  $(call block_lefs,$(TOP_BLOCKS)) --macros $(TOP_MACROS) $(TOP_BLOCKS) --max-slvt $(MPRE_MAX_SLVT_SHARE) \
	  --json $(ECO_DIR)/synth_cells.json | tee $(ECO_DIR)/synth_cells.txt
	touch $(ECO_DIR)/synth.v

synth-top-eco: $(ECO_DIR)/synth.v

# Top ECO on the routed layout
# ----------------------------

ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/inlet_mpre/$(ECO_NAME)
ECO_START := $(TOP_RESULTS)/6_final
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/inlet_mpre/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_FLOW) FLOW_VARIANT=$(ECO_NAME) PARTITION_VIEWS=$(CURDIR)/$(PASS_VIEW_DIR) \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(KIT_FLOW_DONT_USE)' KEEP_VARS=1 \
  ECO_CONES=$(CURDIR)/$(ECO_DIR)/cones.tcl ECO_REPORT=$(CURDIR)/$(ECO_DIR)/eco_report.txt \
  ECO_EXCEPT=$(CURDIR)/$(ECO_DIR)/frozen_except.txt ECO_PREFIX=$(ECO_NAME)_ \
  MPRE_ECO_CHECKS_TCL=$(PNR_ECO_CHECKS_TCL)

# $(call eco_step,TARGETS,LOG): one flow call of the ECO, its output kept in the log
eco_step = $(ECO_ORFS) $(1) > $(ECO_DIR)/$(2).log 2>&1 || { tail -30 $(ECO_DIR)/$(2).log; exit 1; }

ECO_SCRIPTS := flow/scripts/eco_cones.py flow/scripts/eco_route.tcl flow/scripts/eco_wires.tcl flow/scripts/top_test_nets.tcl flow/eco.mk

$(ECO_DIR)/route.key: FORCE $(TOP_FINAL) $(ECO_DIR)/synth.v
	@$(STAGE_KEY) $@ --value "$(PNR_VERSION) $(ECO_THREADS)" $(ECO_START).odb $(ECO_START).sdc $(TOP_DIR)/synth.v \
	  $(TOP_DIR)/final.v $(ECO_DIR)/synth.v $(ECO_SCRIPTS) $(PNR_ECO_CHECKS_TCL) flow/inlet_mpre/config.mk flow/kit.mk tools/tools.mk

ECO_FINAL := $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.spef

$(ECO_FINAL) &: $(ECO_DIR)/route.key $(PASS_DIR)/final.gds
	@echo "route-top-eco: cones of the patched netlist that differ from the layout's"
	$(PYTHON) flow/scripts/eco_cones.py $(TOP_DIR)/synth.v $(ECO_DIR)/synth.v --layout $(TOP_DIR)/final.v \
	  --lef $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS)) \
	  --liberty $(KIT_SLOW_LIBS) --prefix $(ECO_NAME)_ --out $(ECO_DIR)/cones.tcl | tee $(ECO_DIR)/cones.txt
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START).odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_START).sdc $(ECO_RESULTS)/eco_start.sdc
	@echo "route-top-eco: copying the cones, placing, routing, repairing and filling"
	@$(call eco_step,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route,route)
	@cat $(ECO_DIR)/eco_report.txt
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc
	@echo "route-top-eco: extraction, final netlist and GDS"
	@$(call eco_step,do-6_report,final)
	@$(call eco_step,do-gds,gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef

route-top-eco: $(ECO_FINAL)

# Layout picture
# --------------

# The ECO's top, with the cells that the ECO added marked
doc/images/inlet_mpre_eco1_routed.png: $(ECO_DIR)/final.def $(TOP_DIR)/final.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(ECO_DIR)/final.def --out $@ --trunk 'clock_(trunk_net|column|root_feed)' --label mpre_pass \
	  --new-since $(TOP_DIR)/final.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS))

pictures: doc/images/inlet_mpre_eco1_routed.png
