# Flat timing across the hierarchy

# Final netlists and parasitics of a whole sign-off run at each level
FLAT_PASS_NETLIST ?= build/signoff/mpre_pass/layout/final.v
FLAT_PASS_SPEF_slow ?= build/signoff/mpre_pass/parasitics/SS.spef
FLAT_PASS_SPEF_typical ?= build/signoff/mpre_pass/parasitics/TT.spef
FLAT_PASS_SPEF_fast ?= build/signoff/mpre_pass/parasitics/FF.spef
FLAT_TOP_NETLIST ?= build/signoff/inlet_mpre/layout/final.v
FLAT_TOP_SPEF_slow ?= build/signoff/inlet_mpre/parasitics/SS.spef
FLAT_TOP_SPEF_typical ?= build/signoff/inlet_mpre/parasitics/TT.spef
FLAT_TOP_SPEF_fast ?= build/signoff/inlet_mpre/parasitics/FF.spef

# Constraints of each mode, and the grade settings that give the clock transition limits
FLAT_SDC_func ?= constraints/inlet_mpre/func.sdc
FLAT_SDC_shift ?= constraints/inlet_mpre/shift.sdc
FLAT_TOP_GRADE_LIMITS ?= $(GRADE_DIR)/inlet_mpre.mk
FLAT_PASS_GRADE_LIMITS ?= $(GRADE_DIR)/mpre_pass.mk

FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
CLOCK_TRANSITION_CORNERS := slow typical fast
FLAT_INSTANCES := u_pass0 u_pass1 u_pass2 u_pass3 u_pass4 u_pass5 u_pass6 u_pass7

# Clock targets in ps: insertion delay by clock, and skew over all registers of a clock
FLAT_LATENCY_TARGETS ?= clk 600 clk_lite 710
FLAT_SKEW_TARGET ?= 100

flat_libs_slow := $(KIT_SLOW_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))
flat_libs_fast := $(KIT_FAST_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))
flat_libs_typical := $(KIT_TYPICAL_LIBS) $(call macro_libs,$(PASS_MACROS) $(TOP_MACROS))

# $(call flat_session,TASK,MODE,CORNER,OUT,TOP_NETLIST[,LATENCY_TARGETS]): one session of one
# mode at one corner, its log beside the outputs OUT.txt and OUT.json
flat_session = env FLAT_TASK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
  FLAT_TECH_LEF='$(KIT_TECH_LEF)' FLAT_LEFS='$(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS) $(TOP_MACROS))' \
  FLAT_LIBS='$(flat_libs_$(3))' FLAT_TOP_NETLIST='$(5)' FLAT_PASS_NETLIST='$(FLAT_PASS_NETLIST)' \
  FLAT_TOP_SPEF='$(FLAT_TOP_SPEF_$(3))' FLAT_PASS_SPEF='$(FLAT_PASS_SPEF_$(3))' \
  FLAT_SDC='$(FLAT_SDC_$(2))' FLAT_PASS_GRADE=$(GRADE_DIR)/mpre_pass.sdc \
  FLAT_TOP_GRADE_LIMITS='$(FLAT_TOP_GRADE_LIMITS)' FLAT_PASS_GRADE_LIMITS='$(FLAT_PASS_GRADE_LIMITS)' \
  FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_LATENCY_TARGETS='$(or $(6),$(FLAT_LATENCY_TARGETS))' FLAT_SKEW_TARGET='$(FLAT_SKEW_TARGET)' \
  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/scripts/flat_timing.tcl > $(4).log 2>&1

# A session that fails on its figures says so in its log after writing them;
# any other failure stops the target at once
flat_violation = grep -q "^flat_timing: $(1)" $(2).log

.PHONY: flat-timing flat-timing-fails flat-clock flat-clock-fails clock-transition clock-transition-fails

# Time every mode and corner, and fail after the last one if any has negative slack
flat-timing: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_timing.json $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).json))
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) at $(corner)" && \
	  { $(call flat_session,timing,$(mode),$(corner),$(FLAT_DIR)/$(mode)_$(corner),$(FLAT_TOP_NETLIST)) || \
	    $(call flat_violation,failed,$(FLAT_DIR)/$(mode)_$(corner)) || \
	    { tail -20 $(FLAT_DIR)/$(mode)_$(corner).log; exit 1; }; } && \
	  grep -h "^flat_timing:" $(FLAT_DIR)/$(mode)_$(corner).log &&)) true
	@echo "flat-timing: reports in $(FLAT_DIR)/MODE_CORNER.txt, figures in $(FLAT_DIR)/flat_timing.json"
	@$(PYTHON) flow/scripts/flat_summary.py timing $(FLAT_DIR)/flat_timing.json \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).json))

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
# partition check with its own message. Then time the layout in functional
# mode at the slow corner against a shorter clk period, which it misses, and
# which flat-timing must refuse after writing its figures.
FLAT_SHORT_PERIOD_PS := 100

flat-timing-fails: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)/bad
	perl -0pe 's/\n\s*mpre_pass\s+u_pass3\s*\(.*?\);//s' $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/bad/inlet_mpre.v
	@if grep -q "u_pass3 (" $(FLAT_DIR)/bad/inlet_mpre.v; then echo "flat-timing-fails: u_pass3 was not removed"; exit 1; fi
	@if $(call flat_session,timing,func,slow,$(FLAT_DIR)/bad/func_slow,$(FLAT_DIR)/bad/inlet_mpre.v); then \
	  echo "flat-timing-fails: the run passed a top without u_pass3"; exit 1; fi
	@grep "^flat_timing: u_pass3 is not a partition instance" $(FLAT_DIR)/bad/func_slow.log
	@echo "flat-timing-fails: the run refused the top without u_pass3, as it must"
	perl -pe 's/^(create_clock -name clk -period )(\d+(?:\.\d+)?)/$${1} . ($${2} - $(FLAT_SHORT_PERIOD_PS))/e' \
	  $(FLAT_SDC_func) > $(FLAT_DIR)/bad/func_short.sdc
	@if cmp -s $(FLAT_SDC_func) $(FLAT_DIR)/bad/func_short.sdc; then echo "flat-timing-fails: the clk period was not shortened"; exit 1; fi
	@grep "^create_clock -name clk " $(FLAT_DIR)/bad/func_short.sdc
	@echo "flat-timing-fails: timing func at slow with the shorter clk period"
	@if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/bad/short FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC_func=$(FLAT_DIR)/bad/func_short.sdc > $(FLAT_DIR)/bad/short.log 2>&1; then \
	  tail -3 $(FLAT_DIR)/bad/short.log; echo "flat-timing-fails: flat-timing passed a clk period that it misses"; exit 1; fi
	@grep "^flat_timing: failed, [1-9][0-9]* setup" $(FLAT_DIR)/bad/short/func_slow.log
	@grep "^flat-timing: failed, negative slack in func at slow" $(FLAT_DIR)/bad/short.log
	@grep "^flat-timing: worst setup -" $(FLAT_DIR)/bad/short.log
	@test -s $(FLAT_DIR)/bad/short/flat_timing.json
	@echo "flat-timing-fails: flat-timing refused the shorter clk period after writing its figures, as it must"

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

# Worst transition on every pin of both clock networks, flat, at each corner,
# against the grade's clock limit of each level; every corner runs and writes
# its figures before the target fails
clock-transition: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/clock_transition.json $(FLAT_DIR)/clock_transition.txt \
	  $(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(FLAT_DIR)/transition_$(corner).json)
	@$(foreach corner,$(CLOCK_TRANSITION_CORNERS),\
	  echo "clock-transition: $(corner) corner" && \
	  { $(call flat_session,transition,func,$(corner),$(FLAT_DIR)/transition_$(corner),$(FLAT_TOP_NETLIST)) || \
	    $(call flat_violation,clock transition over the limit,$(FLAT_DIR)/transition_$(corner)) || \
	    { tail -20 $(FLAT_DIR)/transition_$(corner).log; exit 1; }; } && \
	  grep -h "^flat_timing: transition at" $(FLAT_DIR)/transition_$(corner).log &&) true
	@echo "clock-transition: report in $(FLAT_DIR)/clock_transition.txt, figures in $(FLAT_DIR)/clock_transition.json"
	@$(PYTHON) flow/scripts/flat_summary.py transition $(FLAT_DIR)/clock_transition \
	  $(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(FLAT_DIR)/transition_$(corner).json)

# Swap one trunk repeater of a copy of the top netlist for a BUFx2 of the
# same threshold voltage, which must leave its output over the limit at the
# slow corner. The check must name that pin, since a layout can fail elsewhere too.
CLOCK_TRANSITION_WEAK_CELL := clock_trunk_3

clock-transition-fails: | $(GRADE_FILES)
	@mkdir -p $(FLAT_DIR)/bad
	perl -pe 's/^(\s*)BUFx24_ASAP7_75t_(\w+)(\s+$(CLOCK_TRANSITION_WEAK_CELL)\s)/$${1}BUFx2_ASAP7_75t_$${2}$${3}/' \
	  $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/bad/weak_trunk.v
	@if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_DIR)/bad/weak_trunk.v; then \
	  echo "clock-transition-fails: $(CLOCK_TRANSITION_WEAK_CELL) was not swapped"; exit 1; fi
	@grep -E "^\s*BUFx2_ASAP7_75t_\w+\s+$(CLOCK_TRANSITION_WEAK_CELL)\s" $(FLAT_DIR)/bad/weak_trunk.v
	@echo "clock-transition-fails: checking the copy at the slow corner"
	@if $(MAKE) --no-print-directory clock-transition FLAT_DIR=$(FLAT_DIR)/bad/transition CLOCK_TRANSITION_CORNERS=slow \
	  FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/weak_trunk.v > $(FLAT_DIR)/bad/transition.log 2>&1; then \
	  tail -3 $(FLAT_DIR)/bad/transition.log; echo "clock-transition-fails: the check passed a weak trunk repeater"; exit 1; fi
	@grep "^flat_timing: clock transition over the limit" $(FLAT_DIR)/bad/transition/transition_slow.log
	@grep -E "^over .* $(CLOCK_TRANSITION_WEAK_CELL)/Y " $(FLAT_DIR)/bad/transition/transition_slow.txt
	@grep "^clock-transition: failed" $(FLAT_DIR)/bad/transition.log
	@echo "clock-transition-fails: the check refused the weak $(CLOCK_TRANSITION_WEAK_CELL), as it must"
