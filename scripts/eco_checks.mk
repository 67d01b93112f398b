# Own checks on the top's ECO design
# ----------------------------------

# Each check is the base one, run on the ECO's layout, netlist, sign-off
# parasitics or patched RTL, with its outputs in folders of their own. Like
# the base checks, they name their inputs without making them.
ECO_SIGNOFF_DIR := build/signoff/inlet_mpre_eco1
ECO_CHECKS := eco-frozen-current eco-frozen-current-fails check-floorplan-top-eco1 clock-layers-top-eco1 slvt-share-eco1 \
  ir-sum-eco1 scan-shift-top-eco1 four-state-top-eco1 flat-timing-eco1 flat-clock-eco1 clock-transition-eco1

.PHONY: $(ECO_CHECKS) release-layouts release-layouts-fails

check-floorplan-top-eco1:
	$(PYTHON) scripts/floorplan_check.py --def $(ECO_DIR)/final.def $(TOP_CHECK_ARGS)

clock-layers-top-eco1:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/clock_layers.py --def $(ECO_DIR)/final.def --grade $(GRADE_DIR)/inlet_mpre.mk \
	  --clock-ports clk clk_lite --lef $(TOP_CLOCK_LEFS) --json $(CHECKS_DIR)/clock_layers_top_eco1.json

slvt-share-eco1:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/slvt_share.py --partition $(PASS_DIR)/final.def --top $(ECO_DIR)/final.def \
	  --limit $(MPRE_MAX_SLVT_SHARE) --json $(CHECKS_DIR)/slvt_share_eco1.json

ir-sum-eco1:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PASS_REPORT) --top $(ECO_SIGNOFF_DIR)/report.json \
	  --json $(CHECKS_DIR)/ir_sum_eco1.json

scan-shift-top-eco1:
	@$(MAKE) --no-print-directory scan-shift-top SCAN_DIR=build/scan-eco1 SCAN_TOP_NETLIST=$(ECO_DIR)/final.v

four-state-top-eco1:
	@test -s $(ECO_SOURCE_DIR)/rtl/mpre_pkg.sv || { echo "four-state-top-eco1: no patched RTL in $(ECO_SOURCE_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory four-state-top SCAN_DIR=build/scan-eco1 \
	  SCAN_RTL_FILES='$(ECO_SOURCES) rtl/models/*.sv $(ECO_SOURCE_DIR)/tb/four_state_tb.sv'

# $(call eco_flat,TARGET): one flat check on the ECO's top with the partition's sign-off views
eco_flat = $(MAKE) --no-print-directory $(1) FLAT_DIR=build/flat-eco1 FLAT_TOP_NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v \
  FLAT_TOP_SPEF_slow=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef FLAT_TOP_SPEF_typical=$(ECO_SIGNOFF_DIR)/parasitics/TT.spef \
  FLAT_TOP_SPEF_fast=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef

flat-timing-eco1:
	@$(call eco_flat,flat-timing)

flat-clock-eco1:
	@$(call eco_flat,flat-clock)

clock-transition-eco1:
	@$(call eco_flat,clock-transition)

# Release 1.1's routed layouts
# ----------------------------

# The ECO starts from release 1.1's routed top, so a rebuild of both levels
# must give the DEFs of its release run (run 018) byte for byte
RELEASE_PASS_DEF_SUM := 4553d4405526dbd0b0e7a8abb3c013e14a3c725f5767c974315e8c21c190af96
RELEASE_TOP_DEF_SUM := 2cb2be644ccf01652d2ddee7555233cde660b8a3c7210d07a4ef8948fa434a88
RELEASE_LAYOUT_SUMS := $(RELEASE_PASS_DEF_SUM)=$(PASS_DIR)/final.def $(RELEASE_TOP_DEF_SUM)=$(TOP_DIR)/final.def

# $(call layout_sums,PAIRS): compare each file with its checksum, and fail on any difference or missing file
layout_sums = status=0; for pair in $(1); do sum=$${pair%%=*}; file=$${pair\#*=}; \
  if [ ! -s $$file ]; then echo "release-layouts: $$file is missing"; status=1; \
  elif [ "$$(sha256sum $$file | cut -d' ' -f1)" = "$$sum" ]; then echo "release-layouts: $$file equals run 018's"; \
  else echo "release-layouts: $$file differs from run 018's"; status=1; fi; done; exit $$status

release-layouts:
	@$(call layout_sums,$(RELEASE_LAYOUT_SUMS))

# Compare a copy of the top's DEF with one more comment line, which must fail
release-layouts-fails:
	mkdir -p $(CHECKS_DIR)
	{ echo "# changed copy"; cat $(TOP_DIR)/final.def; } > $(CHECKS_DIR)/changed_final.def
	@if ($(call layout_sums,$(RELEASE_TOP_DEF_SUM)=$(CHECKS_DIR)/changed_final.def)); then \
	  echo "release-layouts-fails: the check passed a changed DEF"; exit 1; \
	else echo "release-layouts-fails: the check refused the changed DEF, as it must"; fi

# Frozen table of the ECO
# -----------------------

# The ECO's sign-off reads its [frozen] exceptions from a committed file that
# make eco-frozen writes from the ECO stage's listing; eco-frozen-current
# fails when a new run of the stage lists other cells
ECO_FROZEN := signoff/inlet_mpre_eco1_frozen.toml
ECO_FROZEN_ARGS = --start $(TOP_DIR)/final.def

.PHONY: eco-frozen eco-frozen-current eco-frozen-current-fails

eco-frozen:
	$(PYTHON) flow/scripts/eco_frozen.py $(ECO_DIR)/frozen_except.txt $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

# $(call frozen_compare,LISTING): write the table from LISTING and compare it with the committed one
frozen_compare = $(PYTHON) flow/scripts/eco_frozen.py $(1) $(ECO_FROZEN_ARGS) --out $(CHECKS_DIR)/eco_frozen.toml && \
  if cmp -s $(ECO_FROZEN) $(CHECKS_DIR)/eco_frozen.toml; then echo "eco-frozen-current: $(ECO_FROZEN) matches the stage's listing"; \
  else echo "eco-frozen-current: $(ECO_FROZEN) differs from the stage's listing $(1)"; exit 1; fi

eco-frozen-current:
	@mkdir -p $(CHECKS_DIR)
	@$(call frozen_compare,$(ECO_DIR)/frozen_except.txt)

# Compare with a listing that lacks its last name, which must fail
eco-frozen-current-fails:
	@mkdir -p $(CHECKS_DIR)
	sed '$$d' $(ECO_DIR)/frozen_except.txt > $(CHECKS_DIR)/frozen_except_short.txt
	@if ($(call frozen_compare,$(CHECKS_DIR)/frozen_except_short.txt)); then \
	  echo "eco-frozen-current-fails: the check passed a shorter listing"; exit 1; \
	else echo "eco-frozen-current-fails: the check refused the shorter listing, as it must"; fi
