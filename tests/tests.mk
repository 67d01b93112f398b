# Tests and sign-off checks

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: test model-test function-top design-pass early-pass early-top

# Reference model self-test
model-test:
	@echo "model-test: reference model, decoder round trip and corruption check"
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_review_cases.py

# Testbench, coverage (from the RTL freeze on) and mutants on the RTL
function-top:
	$(SIGNOFF) run signoff/inlet_mpre.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-function-top

design-pass:
	$(SIGNOFF) run signoff/mpre_pass.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-design-pass

# Constraints and taps before routing
early-pass: $(PASS_DIR)/placed.def
	$(SIGNOFF) run signoff/mpre_pass.toml --early $(PASS_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-early-pass

early-top: $(TOP_DIR)/placed.def
	$(SIGNOFF) run signoff/inlet_mpre.toml -D views=$(VIEW_SOURCE) --early $(TOP_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-early-top

# The checks stop at placement, so the top reads the placed partition's views
test:
	$(MAKE) --no-print-directory model-test function-top design-pass mutant-proofs mutant-proofs-fails mutant-lemmas-buffers mutant-lemmas-buffers-fails ci-flow equiv-pass early-pass early-top VIEW_SOURCE=placed

include tests/mutant_proofs.mk
