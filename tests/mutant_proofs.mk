# Bounded checks of the residual coder's equivalent mutants

MUTANT_DIR := build/mutant_proofs
MUTANT_DEPTH ?= 20
MUTANT_WALL ?= 900
SBY ?= sby

.PHONY: mutant-proofs mutant-proofs-fails

# Sources that each check copies into its own folder
RESIDUAL_FILES := rtl/mpre_pkg.sv rtl/mpre_residual.sv
BUFFER_FILES := rtl/mpre_pkg.sv rtl/mpre_clock_gate.sv rtl/models/fakeram_256x64.sv rtl/mpre_sram_256x64.sv \
  rtl/mpre_packer.sv rtl/mpre_bs_buffers.sv tests/mutants/pack_buffers.sv tests/mutants/icg_stub.sv

# $(call bounded_bmc,TARGET,NAME,WANT,FILES,PATCH,SBY,COVERED[,HARNESS_PATCH]):
# copy FILES, apply tests/mutants/PATCH (and HARNESS_PATCH to
# pack_buffers.sv), then run SBY's cover task, which must reach its state
# within MUTANT_DEPTH cycles, so that the bound is known to pass it, and its
# bmc task over every input sequence of MUTANT_DEPTH cycles. WANT is PASS when
# no sequence may break the assertions and FAIL when one must. A time-out, an
# error or the other verdict fails.
bounded_bmc = dir=$(MUTANT_DIR)/$(2); rm -rf $$dir && mkdir -p $$dir && \
  cp $(4) $$dir/ && \
  patch -s -p2 -d $$dir < tests/mutants/$(5) && \
  { test -z "$(8)" || patch -s -d $$dir pack_buffers.sv < tests/mutants/$(8); } && \
  sed 's/@DEPTH@/$(MUTANT_DEPTH)/' tests/mutants/$(6) > $$dir/check.sby && \
  (cd $$dir && timeout $(MUTANT_WALL) $(SBY) -f check.sby cover > cover.log 2>&1); \
  reached=$$(sed -n 's/.*Reached cover statement in step \([0-9]*\).*/\1/p' $$dir/cover.log | head -1); \
  echo "$(1): $(2): $(7) covered at step $${reached:-none}"; \
  grep -q 'DONE (PASS' $$dir/cover.log && test -n "$$reached" || { tail -5 $$dir/cover.log; exit 1; }; \
  start=$$(date +%s); \
  (cd $$dir && timeout $(MUTANT_WALL) $(SBY) -f check.sby bmc > check.log 2>&1); \
  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$dir/check.log | tail -1); \
  echo "$(1): $(2): $${verdict:-no verdict} at depth $(MUTANT_DEPTH) in $$(( $$(date +%s) - start )) s, want $(3)"; \
  test "$$verdict" = "$(3)" || { tail -5 $$dir/check.log; exit 1; }

# $(call mutant_bmc,NAME,WANT): tests/mutants/NAME.patch makes a copy of the
# residual coder assert that the mutated expression equals the RTL's, and
# cover a state in which the mutation could act, from a start of zeros
mutant_bmc = $(call bounded_bmc,mutant-proofs,$(1),$(2),$(RESIDUAL_FILES),$(1).patch,residual.sby,state)

# Mutants 594 and 601 of the residual sequencer: the mutated expression
# equals the RTL's in every state reached within MUTANT_DEPTH cycles, which
# is a bounded proof, not a full one
mutant-proofs:
	@$(call mutant_bmc,residual_594,PASS)
	@$(call mutant_bmc,residual_601,PASS)
	@echo "mutant-proofs: bounded at $(MUTANT_DEPTH) cycles from a start of zeros, every input free"

# The same checks must find a difference in mutations of the same lines that
# change the output
mutant-proofs-fails:
	@$(call mutant_bmc,residual_594_fails,FAIL)
	@$(call mutant_bmc,residual_601_fails,FAIL)
	@echo "mutant-proofs-fails: both changed expressions were refused, as they must be"

# The mutants of mpre_bs_buffers.sv lines 336 and 342 change preload_valid,
# so that the first word of the oldest finished buffer is read again more
# often. They leave the output alone if no word of a finished buffer is
# written and a held preload always belongs to a finished buffer. This target
# checks those two facts on the packer and the buffers together, from reset
# and under the encoder's chunk rules, for every input sequence of
# MUTANT_DEPTH cycles: a bounded check of the premises, not an equivalence
# proof of the mutants. The cover of a drain that starts on a held preload
# must be reached within the same depth.
.PHONY: mutant-lemmas-buffers mutant-lemmas-buffers-fails

# $(call buffers_bmc,NAME,WANT,HARNESS_PATCH): the premises on the packer
# and buffers from reset, with the harness's chunk rules
buffers_bmc = $(call bounded_bmc,mutant-lemmas-buffers,$(1),$(2),$(BUFFER_FILES),buffers_lemmas.patch,buffers.sby,drain on a held preload,$(3))

mutant-lemmas-buffers:
	@$(call buffers_bmc,buffers_lemmas,PASS,)
	@echo "mutant-lemmas-buffers: bounded at $(MUTANT_DEPTH) cycles from reset; premises only, the mutants are not compared"

# Without the rule that a slice ends only on a flush, the packer closes a
# slice twice and writes into the finished buffer, which the check must find
mutant-lemmas-buffers-fails:
	@$(call buffers_bmc,buffers_lemmas_fails,FAIL,pack_buffers_fails.patch)
	@echo "mutant-lemmas-buffers-fails: the weaker chunk rules were refused, as they must be"

# Two copies of the packer and buffers, the RTL and a mutated copy, side by
# side under the same inputs from reset and the encoder's chunk rules, with
# every output compared in every cycle. The prover first merges the
# registers of the two copies that it proves equal by induction (the packer
# and most of the buffers), then searches every input sequence of
# MITER_DEPTH cycles. Each cycle past 20 about doubles the search.
.PHONY: mutant-miters mutant-miters-fails

MITER_DEPTH ?= 20
MITER_WALL ?= 660

# $(call buffers_miter,NAME,WANT): WANT is PASS when no input sequence of
# MITER_DEPTH cycles may tell the copies apart and FAIL when one must. A run
# cut off at MITER_WALL seconds has no verdict and fails.
buffers_miter = dir=$(MUTANT_DIR)/miter_$(1); rm -rf $$dir && mkdir -p $$dir/rtl && \
  cp $(BUFFER_FILES) $$dir/rtl/ && \
  cp -r $$dir/rtl $$dir/mutant && \
  patch -s -p2 -d $$dir/mutant < tests/mutants/$(1).patch && \
  sed 's/@DEPTH@/$(MITER_DEPTH)/' tests/mutants/buffers_miter.sby > $$dir/miter.sby && \
  echo "mutant-miters: $(1): comparing with the RTL to depth $(MITER_DEPTH), limit $(MITER_WALL) s" && \
  start=$$(date +%s); \
  (cd $$dir && timeout $(MITER_WALL) $(SBY) -f miter.sby > miter.log 2>&1); \
  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$dir/miter.log | tail -1); \
  step=$$(sed -n 's/.*failed assertion .* at  *step \([0-9]*\).*/\1/p' $$dir/miter.log | head -1); \
  echo "mutant-miters: $(1): $${verdict:-no verdict} at depth $(MITER_DEPTH) in $$(( $$(date +%s) - start )) s$${step:+, first difference at step $$step}, want $(2)"; \
  test "$$verdict" = "$(2)" || { tail -5 $$dir/miter.log; exit 1; }

# Mutant #106 (line 342, drain_start inverted in the clear of preload_valid)
# and mutant #90 (line 336, preload_valid loaded with 0 on a preload)
mutant-miters:
	@$(call buffers_miter,buffers_342,PASS)
	@$(call buffers_miter,buffers_336,PASS)
	@echo "mutant-miters: no difference in any output within $(MITER_DEPTH) cycles from reset (bounded, not a full proof)"

# Line 342 that never clears a preload and line 336 that holds one from reset
# both send a stale first word on a drain. The first shows only on a second
# slice, at step 12, so MITER_DEPTH must stay above 12.
mutant-miters-fails:
	@$(call buffers_miter,buffers_342_fails,FAIL)
	@$(call buffers_miter,buffers_336_fails,FAIL)
	@echo "mutant-miters-fails: both changed statements were told apart from the RTL, as they must be"
