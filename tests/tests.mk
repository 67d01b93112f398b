# Tests and sign-off checks

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: test model-test model-test-eco1 function-top function-top-eco1 design-pass early-pass early-top

# Reference model self-test
model-test:
	@echo "model-test: reference model, decoder round trip and corruption check"
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_review_cases.py

# Reference model self-test of the ECO's patched copy
model-test-eco1: eco-source
	@echo "model-test-eco1: patched reference model, its malformed-slice rules and their refusal of wrong expectations"
	cd $(ECO_SOURCE_DIR) && $(PYTHON) model/test_model.py && $(PYTHON) model/test_review_cases.py && $(PYTHON) model/test_malformed.py
	@if cd $(ECO_SOURCE_DIR) && $(PYTHON) model/test_malformed.py --wrong; then \
	  echo "model-test-eco1: the malformed-slice tests passed wrong expectations"; exit 1; \
	else echo "model-test-eco1: the malformed-slice tests refused wrong expectations, as they must"; fi

# Testbench, coverage and mutants of the ECO's patched RTL and tests
function-top-eco1: eco-source
	$(SIGNOFF) run signoff/inlet_mpre_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-function-top-eco1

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
	$(MAKE) --no-print-directory model-test model-test-eco1 function-top function-top-eco1 design-pass mutant-proofs mutant-proofs-fails mutant-lemmas-buffers mutant-lemmas-buffers-fails ci-flow equiv-pass early-pass early-top VIEW_SOURCE=placed

include tests/mutant_proofs.mk
