# Scan shift and reset simulations with poppy

SCAN_DIR := build/scan
SCAN_PASS_NETLIST ?= $(PASS_DIR)/final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800

# Set to --allow-unchained while the top's own flops are not yet stitched
SCAN_TOP_CHAIN_ARGS ?=

SCAN_POPPY = timeout $(SCAN_TIMEOUT) $(POPPY) sim --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) --timescale 1ns/1ps

.PHONY: scan-shift-pass scan-shift-top scan-shift-fails four-state-pass four-state-top four-state-fails

# $(call scan_run,LOG,WORD,COMMAND): run one simulation with its output shown and kept in LOG, and pass
# only on exit 0 with the bench's PASS line
scan_run = { $(3) 2>&1; echo $$? > $(1).status; } | tee $(1); status=$$(cat $(1).status); \
  if [ $$status = 124 ]; then echo "$(2): timed out after $(SCAN_TIMEOUT) s"; fi; \
  if [ $$status = 0 ] && ! grep -q "^$(2): PASS" $(1); then echo "$(2): no PASS line in $(1)"; status=1; fi; \
  exit $$status

# Kit cell models
# ---------------

# The kit ships its cell models for RVT only. The LVT and SLVT modules are
# copies under their own names without the guarded primitives, which would
# otherwise set the guards ahead of the RVT file and leave the primitives
# undefined in some file orders. ICGx1_ASAP7_75t_R comes from rtl/models.
SCAN_CELL_SOURCES := $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_CELLS := $(SCAN_DIR)/cells/cells_R.v $(SCAN_DIR)/cells/cells_L.v $(SCAN_DIR)/cells/cells_SL.v
SCAN_MACRO_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(PASS_MACROS) $(TOP_MACROS),rtl/models/$(macro).sv)
SCAN_LEFS = $(KIT_CELL_LEFS) $(call macro_lefs,$(PASS_MACROS) $(TOP_MACROS))

$(SCAN_CELLS) &: $(SCAN_CELL_SOURCES) tools/scan_sim.mk
	mkdir -p $(SCAN_DIR)/cells
	cat $(SCAN_CELL_SOURCES) > $(SCAN_DIR)/cells/all_R.v
	sed -e '/^`ifdef _udp_def_/,/^`endif/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_DIR)/cells/all_R.v \
	  > $(SCAN_DIR)/cells/cells_L.v
	sed -e '/^`ifdef _udp_def_/,/^`endif/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SCAN_DIR)/cells/all_R.v \
	  > $(SCAN_DIR)/cells/cells_SL.v
	sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' $(SCAN_DIR)/cells/all_R.v > $(SCAN_DIR)/cells/cells_R.v
	@echo "scan cells: $$(grep -c '^module' $(SCAN_DIR)/cells/cells_R.v) models a flavour in $(SCAN_DIR)/cells"

# Chains
# ------

# Key each trace on its netlists' paths and content, so that a switch of
# netlist retraces even where the old chains are newer
$(SCAN_DIR)/mpre_pass_chains.key: FORCE $(SCAN_PASS_NETLIST)
	@$(STAGE_KEY) $@ $(SCAN_PASS_NETLIST) scripts/scan_chains.py

$(SCAN_DIR)/inlet_mpre_chains.key: FORCE $(SCAN_TOP_NETLIST) $(SCAN_PASS_NETLIST)
	@$(STAGE_KEY) $@ --value "$(SCAN_TOP_CHAIN_ARGS)" $(SCAN_TOP_NETLIST) $(SCAN_PASS_NETLIST) scripts/scan_chains.py

$(SCAN_DIR)/mpre_pass_chains.f: $(SCAN_DIR)/mpre_pass_chains.key
	$(PYTHON) scripts/scan_chains.py $(SCAN_PASS_NETLIST) --top mpre_pass --lef $(SCAN_LEFS) \
	  --json $(SCAN_DIR)/mpre_pass_chains.json --plusargs $@

$(SCAN_DIR)/inlet_mpre_chains.f: $(SCAN_DIR)/inlet_mpre_chains.key
	$(PYTHON) scripts/scan_chains.py $(SCAN_TOP_NETLIST) $(SCAN_PASS_NETLIST) --top inlet_mpre --lef $(SCAN_LEFS) \
	  $(SCAN_TOP_CHAIN_ARGS) --json $(SCAN_DIR)/inlet_mpre_chains.json --plusargs $@

# Scan shift
# ----------

SCAN_SHIFT_PASS_FILES = rtl/mpre_pkg.sv $(SCAN_CELLS) $(SCAN_MACRO_MODELS) $(SCAN_PASS_NETLIST) tb/scan_shift_tb.sv

scan-shift-pass: $(SCAN_DIR)/mpre_pass_chains.f $(SCAN_CELLS)
	@echo "scan-shift-pass: shifting through every chain of $(SCAN_PASS_NETLIST)"
	@$(call scan_run,$(SCAN_DIR)/mpre_pass_shift.log,scan_shift,$(SCAN_POPPY) -nospecify \
	  $(SCAN_SHIFT_PASS_FILES) -f $(SCAN_DIR)/mpre_pass_chains.f --top scan_shift_tb -G TOP_LEVEL=0)

scan-shift-top: $(SCAN_DIR)/inlet_mpre_chains.f $(SCAN_CELLS)
	@echo "scan-shift-top: shifting through every chain of $(SCAN_TOP_NETLIST) and its partitions"
	@$(call scan_run,$(SCAN_DIR)/inlet_mpre_shift.log,scan_shift,$(SCAN_POPPY) -nospecify \
	  $(SCAN_SHIFT_PASS_FILES) $(SCAN_TOP_NETLIST) -f $(SCAN_DIR)/inlet_mpre_chains.f --top scan_shift_tb -G TOP_LEVEL=1)

# Copy the partition netlist with the 100th scan flop's SI moved to the net of
# the 200th, which breaks one chain and forks another. Both the trace and the
# simulation, with the good netlist's chains, must refuse it.
SCAN_BAD_NETLIST := $(SCAN_DIR)/mpre_pass_broken.v

scan-shift-fails: $(SCAN_DIR)/mpre_pass_chains.f $(SCAN_CELLS)
	perl -0777 -pe 'my @nets = /\.SI\(([^)]+)\)/g; my $$count = 0; s/\.SI\(([^)]+)\)/++$$count == 100 ? ".SI($$nets[199])" : $$&/ge' \
	  $(SCAN_PASS_NETLIST) > $(SCAN_BAD_NETLIST)
	@! cmp -s $(SCAN_PASS_NETLIST) $(SCAN_BAD_NETLIST) || { echo "scan-shift-fails: no SI moved"; exit 1; }
	@diff $(SCAN_PASS_NETLIST) $(SCAN_BAD_NETLIST) | sed -n 's/^> */scan-shift-fails: moved /p'
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_BAD_NETLIST) --top mpre_pass --lef $(SCAN_LEFS) \
	  --json $(SCAN_DIR)/mpre_pass_broken_chains.json; then \
	  echo "scan-shift-fails: the trace passed the broken chain"; exit 1; \
	else echo "scan-shift-fails: the trace refused the broken chain, as it must"; fi
	@if ($(call scan_run,$(SCAN_DIR)/mpre_pass_broken_shift.log,scan_shift,$(SCAN_POPPY) -nospecify \
	  rtl/mpre_pkg.sv $(SCAN_CELLS) $(SCAN_MACRO_MODELS) $(SCAN_BAD_NETLIST) tb/scan_shift_tb.sv \
	  -f $(SCAN_DIR)/mpre_pass_chains.f --top scan_shift_tb -G TOP_LEVEL=0)); then \
	  echo "scan-shift-fails: the simulation passed the broken chain"; exit 1; \
	else echo "scan-shift-fails: the simulation refused the broken chain, as it must"; fi

# Four-state reset
# ----------------

SCAN_RTL_FILES = $(ALL_SOURCES) rtl/models/*.sv tb/four_state_tb.sv

four-state-pass:
	mkdir -p $(SCAN_DIR)
	@echo "four-state-pass: mpre_pass RTL from unknown state through its reset"
	@$(call scan_run,$(SCAN_DIR)/four_state_pass.log,four_state,$(SCAN_POPPY) $(SCAN_RTL_FILES) \
	  --top four_state_tb -G TOP_LEVEL=0)

four-state-top:
	mkdir -p $(SCAN_DIR)
	@echo "four-state-top: inlet_mpre RTL from unknown state through both resets"
	@$(call scan_run,$(SCAN_DIR)/four_state_top.log,four_state,$(SCAN_POPPY) $(SCAN_RTL_FILES) \
	  --top four_state_tb -G TOP_LEVEL=1)

# Run the partition with rst_n held high, which must leave its outputs unknown
four-state-fails:
	mkdir -p $(SCAN_DIR)
	@if ($(call scan_run,$(SCAN_DIR)/four_state_fails.log,four_state,$(SCAN_POPPY) $(SCAN_RTL_FILES) \
	  --top four_state_tb -G TOP_LEVEL=0 +skip_reset)); then \
	  echo "four-state-fails: the run without reset passed"; exit 1; \
	else echo "four-state-fails: the run without reset was refused, as it must be"; fi
