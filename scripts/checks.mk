# Own layout checks
# -----------------

# The checks name their inputs without making them, so that a check never
# starts a layout stage. A missing input fails the check.
CHECKS_DIR := build/checks

.PHONY: clock-layers-pass clock-layers-top clock-layers-fails slvt-share slvt-share-fails ir-sum ir-sum-fails

# Clock layers
PASS_CLOCK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS))
TOP_CLOCK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(call block_lefs,$(TOP_BLOCKS))

clock-layers-pass:
	$(PYTHON) scripts/clock_layers.py --def $(PASS_DIR)/final.def --grade $(GRADE_DIR)/mpre_pass.mk \
	  --lef $(PASS_CLOCK_LEFS) --json $(CHECKS_DIR)/clock_layers_pass.json

clock-layers-top:
	$(PYTHON) scripts/clock_layers.py --def $(TOP_DIR)/final.def --grade $(GRADE_DIR)/inlet_mpre.mk \
	  --clock-ports clk clk_lite --lef $(TOP_CLOCK_LEFS) --json $(CHECKS_DIR)/clock_layers_top.json

# Move the M5 and M6 wires of the partition's first clock net above the
# leaves, from the root buffer to the next level, down to M3. The net from
# the clock port to the root buffer can be shorter than a pin landing. The
# unchanged layout may already fail on other nets, so the copy must add
# outside wire on the moved net itself.
CLOCK_FAILS_DEF ?= $(PASS_DIR)/final.def
CLOCK_FAILS_NET ?= clknet_0_clk

clock-layers-fails:
	mkdir -p $(CHECKS_DIR)
	perl -pe '$$net = /^\s*- $(CLOCK_FAILS_NET) \(/ if /^\s*- /; s/^(\s*NEW )M[56]( \( \d+ \d+ \) \()/$${1}M3$$2/ if $$net' \
	  $(CLOCK_FAILS_DEF) > $(CHECKS_DIR)/clock_bad.def
	@if cmp -s $(CLOCK_FAILS_DEF) $(CHECKS_DIR)/clock_bad.def; then echo "clock-layers-fails: no wire of $(CLOCK_FAILS_NET) was moved"; exit 1; fi
	-$(PYTHON) scripts/clock_layers.py --def $(CLOCK_FAILS_DEF) --grade $(GRADE_DIR)/mpre_pass.mk \
	  --lef $(PASS_CLOCK_LEFS) --json $(CHECKS_DIR)/clock_layers_good.json > $(CHECKS_DIR)/clock_layers_good.log
	if $(PYTHON) scripts/clock_layers.py --def $(CHECKS_DIR)/clock_bad.def --grade $(GRADE_DIR)/mpre_pass.mk \
	  --lef $(PASS_CLOCK_LEFS) --json $(CHECKS_DIR)/clock_layers_bad.json; then \
	  echo "clock-layers-fails: the check passed $(CLOCK_FAILS_NET) wire on M3"; exit 1; fi
	$(PYTHON) -c "import json, sys; outside = [json.load(open(f'$(CHECKS_DIR)/clock_layers_{case}.json'))['outside_nets'].get('$(CLOCK_FAILS_NET)', 0) \
	  for case in ('good', 'bad')]; print(f'clock-layers-fails: $(CLOCK_FAILS_NET) has {outside[0]} um outside, {outside[1]} um in the copy'); \
	  sys.exit(outside[1] <= outside[0])" || { echo "clock-layers-fails: the check missed the wire moved on $(CLOCK_FAILS_NET)"; exit 1; }
	@echo "clock-layers-fails: the check refused $(CLOCK_FAILS_NET) wire on M3, as it must"

# SLVT share
slvt-share:
	$(PYTHON) scripts/slvt_share.py --partition $(PASS_DIR)/final.def --top $(TOP_DIR)/final.def \
	  --limit $(MPRE_MAX_SLVT_SHARE) --json $(CHECKS_DIR)/slvt_share.json

# Count a copy of the partition whose cells are all rewritten to SLVT
slvt-share-fails:
	mkdir -p $(CHECKS_DIR)
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(PASS_DIR)/final.def > $(CHECKS_DIR)/slvt_bad.def
	@$(PYTHON) scripts/slvt_share.py --partition $(CHECKS_DIR)/slvt_bad.def --limit $(MPRE_MAX_SLVT_SHARE) \
	  > $(CHECKS_DIR)/slvt_bad.log; status=$$?; cat $(CHECKS_DIR)/slvt_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^slvt_share: FAIL: partition over" $(CHECKS_DIR)/slvt_bad.log; then \
	    echo "slvt-share-fails: the check did not fail on an all-SLVT partition"; exit 1; fi
	@echo "slvt-share-fails: the check refused the all-SLVT partition, as it must"

# IR drop over both levels
IR_PASS_REPORT ?= build/signoff/mpre_pass/report.json
IR_TOP_REPORT ?= build/signoff/inlet_mpre/report.json

ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PASS_REPORT) --top $(IR_TOP_REPORT) --json $(CHECKS_DIR)/ir_sum.json

# $(call ir_sum_fails,CASE,TEXT): run the sum on a bad copy, which must fail with TEXT in its verdict
ir_sum_fails = $(PYTHON) scripts/ir_sum.py --partition $(IR_BAD_DIR)/$(1)/partition.json --top $(IR_BAD_DIR)/$(1)/top.json \
  > $(IR_BAD_DIR)/$(1).log; status=$$?; cat $(IR_BAD_DIR)/$(1).log; \
  if [ $$status -eq 0 ] || ! grep -q "^ir_sum: FAIL: .*$(2)" $(IR_BAD_DIR)/$(1).log; then \
    echo "ir-sum-fails: the check did not refuse the $(1) copy"; exit 1; fi; \
  echo "ir-sum-fails: the check refused the $(1) copy, as it must"

# Raise the top's VDD drop to 2.5% in one copy, and remove the partition's
# ir check from another
IR_BAD_DIR := $(CHECKS_DIR)/ir_bad

ir-sum-fails:
	mkdir -p $(IR_BAD_DIR)/raised $(IR_BAD_DIR)/removed
	cp $(IR_PASS_REPORT) $(IR_BAD_DIR)/raised/partition.json
	cp $(IR_PASS_REPORT) $(IR_BAD_DIR)/removed/partition.json
	cp $(IR_TOP_REPORT) $(IR_BAD_DIR)/raised/top.json
	cp $(IR_TOP_REPORT) $(IR_BAD_DIR)/removed/top.json
	perl -0 -i -pe 's/("name": "drop\/VDD",\s*"status": "\w+",\s*"text": ")[^ ]+/$${1}2.5/ or die "no drop\/VDD item\n"' \
	  $(IR_BAD_DIR)/raised/top.json
	$(PYTHON) -c "import json; path = '$(IR_BAD_DIR)/removed/partition.json'; report = json.load(open(path)); \
	  report['checks'].pop('ir'); json.dump(report, open(path, 'w'), indent=1)"
	@$(call ir_sum_fails,raised,VDD drops)
	@$(call ir_sum_fails,removed,no VDD drop from mpre_pass)

# Bump sources of the top's drop analysis. make power-sources writes the
# sign-off table from the top floorplan's points; power-sources-current fails
# when a new floorplan's points differ from the committed table.
POWER_SOURCES := signoff/inlet_mpre_power.toml
POWER_POINTS = $(TOP_DIR)/power_sources.txt

.PHONY: power-sources power-sources-current power-sources-current-fails

power-sources:
	$(PYTHON) flow/scripts/power_sources.py $(POWER_POINTS) --out $(POWER_SOURCES)

# $(call sources_compare,POINTS): write the table from POINTS and compare it with the committed one
sources_compare = $(PYTHON) flow/scripts/power_sources.py $(1) --out $(CHECKS_DIR)/power_sources.toml && \
  if cmp -s $(POWER_SOURCES) $(CHECKS_DIR)/power_sources.toml; then echo "power-sources-current: $(POWER_SOURCES) matches $(1)"; \
  else echo "power-sources-current: $(POWER_SOURCES) differs from $(1)"; exit 1; fi

power-sources-current:
	@mkdir -p $(CHECKS_DIR)
	@$(call sources_compare,$(POWER_POINTS))

# Compare with points that lack their last one, which must fail
power-sources-current-fails:
	@mkdir -p $(CHECKS_DIR)
	sed '$$d' $(POWER_POINTS) > $(CHECKS_DIR)/power_points_short.txt
	@if ($(call sources_compare,$(CHECKS_DIR)/power_points_short.txt)); then \
	  echo "power-sources-current-fails: the check passed a shorter list of points"; exit 1; \
	else echo "power-sources-current-fails: the check refused the shorter list of points, as it must"; fi
