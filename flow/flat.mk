# Flat timing across the hierarchy

# Final netlists and parasitics of a whole sign-off run at each level
FLAT_PASS_NETLIST ?= build/signoff/mpre_pass/layout/final.v
FLAT_PASS_SPEF_slow ?= build/signoff/mpre_pass/parasitics/SS.spef
FLAT_PASS_SPEF_fast ?= build/signoff/mpre_pass/parasitics/FF.spef
FLAT_TOP_NETLIST ?= build/signoff/inlet_mpre/layout/final.v
FLAT_TOP_SPEF_slow ?= build/signoff/inlet_mpre/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= build/signoff/inlet_mpre/parasitics/FF.spef

FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_pass0 u_pass1 u_pass2 u_pass3 u_pass4 u_pass5 u_pass6 u_pass7

# Clock targets in ps: insertion delay by clock, and skew over all registers of a clock
FLAT_LATENCY_TARGETS ?= clk 600 clk_lite 710
FLAT_SKEW_TARGET ?= 100

flat_libs_slow := $(KIT_SLOW_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))
flat_libs_fast := $(KIT_FAST_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))

# $(call flat_session,TASK,MODE,CORNER,OUT,TOP_NETLIST[,LATENCY_TARGETS]): one session of one
# mode at one corner, its log beside the outputs OUT.txt and OUT.json
flat_session = env FLAT_TASK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
  FLAT_TECH_LEF='$(KIT_TECH_LEF)' FLAT_LEFS='$(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS) $(TOP_MACROS))' \
  FLAT_LIBS='$(flat_libs_$(3))' FLAT_TOP_NETLIST='$(5)' FLAT_PASS_NETLIST='$(FLAT_PASS_NETLIST)' \
  FLAT_TOP_SPEF='$(FLAT_TOP_SPEF_$(3))' FLAT_PASS_SPEF='$(FLAT_PASS_SPEF_$(3))' \
  FLAT_SDC=constraints/inlet_mpre/$(2).sdc FLAT_PASS_GRADE=$(GRADE_DIR)/mpre_pass.sdc \
  FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_LATENCY_TARGETS='$(or $(6),$(FLAT_LATENCY_TARGETS))' FLAT_SKEW_TARGET='$(FLAT_SKEW_TARGET)' \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scripts/flat_timing.tcl > $(4).log 2>&1

# Gather the figures of several sessions into one JSON, keyed by session
flat_merge = $(PYTHON) -c "import json, os, sys; \
  json.dump({os.path.basename(name)[:-5]: json.load(open(name)) for name in sys.argv[2:]}, open(sys.argv[1], 'w'), indent=1)"

.PHONY: flat-timing flat-timing-fails flat-clock flat-clock-fails

flat-timing: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_timing.json $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).json))
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) at $(corner)" && \
	  { $(call flat_session,timing,$(mode),$(corner),$(FLAT_DIR)/$(mode)_$(corner),$(FLAT_TOP_NETLIST)) || \
	    { tail -20 $(FLAT_DIR)/$(mode)_$(corner).log; exit 1; }; } && \
	  grep -h "^flat_timing:" $(FLAT_DIR)/$(mode)_$(corner).log &&)) true
	@$(flat_merge) $(FLAT_DIR)/flat_timing.json \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).json))
	@echo "flat-timing: reports in $(FLAT_DIR)/MODE_CORNER.txt, figures in $(FLAT_DIR)/flat_timing.json"

flat-clock: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_clock.json $(FLAT_DIR)/clock.json
	@echo "flat-clock: insertion delay and skew at the slow corner"
	@$(call flat_session,clock,func,slow,$(FLAT_DIR)/clock,$(FLAT_TOP_NETLIST)); status=$$?; \
	  if [ -f $(FLAT_DIR)/clock.json ]; then \
	    grep -h "^flat_timing:" $(FLAT_DIR)/clock.log; cp $(FLAT_DIR)/clock.json $(FLAT_DIR)/flat_clock.json; \
	  else tail -20 $(FLAT_DIR)/clock.log; fi; \
	  exit $$status

# Time a copy of the top netlist without u_pass3, which must stop at the
# partition check with its own message
flat-timing-fails: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)/bad
	perl -0pe 's/\n\s*mpre_pass\s+u_pass3\s*\(.*?\);//s' $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/bad/inlet_mpre.v
	@if grep -q "u_pass3 (" $(FLAT_DIR)/bad/inlet_mpre.v; then echo "flat-timing-fails: u_pass3 was not removed"; exit 1; fi
	@if $(call flat_session,timing,func,slow,$(FLAT_DIR)/bad/func_slow,$(FLAT_DIR)/bad/inlet_mpre.v); then \
	  echo "flat-timing-fails: the run passed a top without u_pass3"; exit 1; fi
	@grep "^flat_timing: u_pass3 is not a partition instance" $(FLAT_DIR)/bad/func_slow.log
	@echo "flat-timing-fails: the run refused the top without u_pass3, as it must"

# Judge the clock against a 1 ps insertion target, which must fail after
# writing its figures
flat-clock-fails: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)/bad
	@rm -f $(FLAT_DIR)/bad/clock.json
	@if $(call flat_session,clock,func,slow,$(FLAT_DIR)/bad/clock,$(FLAT_TOP_NETLIST),clk 1 clk_lite 710); then \
	  echo "flat-clock-fails: the check passed a 1 ps target"; exit 1; fi
	@grep "^flat_timing: missed clk insertion delay" $(FLAT_DIR)/bad/clock.log
	@test -s $(FLAT_DIR)/bad/clock.json
	@echo "flat-clock-fails: the check refused the 1 ps target and wrote its figures, as it must"
