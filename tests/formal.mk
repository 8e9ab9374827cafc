# ===========================================================================
# formal.mk  Equivalence proofs of edited RTL copies
# ===========================================================================

FORMAL_DIR := build/formal

.PHONY: prove-mutant-104 prove-mutant-104-case

# ---------------------------------------------------------------------------
# Sequencer against an edited copy
# ---------------------------------------------------------------------------

# The edited copy is renamed, so that both stand in one miter. The miter
# asserts that every output agrees outside reset, and the cover task shows
# that the edit acts and that the tree issues again after a reset.
# $(call prove_sequencer,NAME,EDIT,TASK)
define prove_sequencer
	rm -rf $(FORMAL_DIR)/$(1)/sequencer_$(3)
	mkdir -p $(FORMAL_DIR)/$(1)
	cp rtl/ann_pkg.sv tests/formal/sequencer.sby tests/formal/sequencer_miter.sv $(FORMAL_DIR)/$(1)/
	cp rtl/ann_slice_sequencer.sv $(FORMAL_DIR)/$(1)/original.sv
	awk -f $(2) rtl/ann_slice_sequencer.sv > $(FORMAL_DIR)/$(1)/edited.awk.sv
	sed 's/^module ann_slice_sequencer$$/module ann_slice_sequencer_edited/' \
	  $(FORMAL_DIR)/$(1)/edited.awk.sv > $(FORMAL_DIR)/$(1)/edited.sv
	grep -q '^module ann_slice_sequencer_edited$$' $(FORMAL_DIR)/$(1)/edited.sv
	! cmp -s $(FORMAL_DIR)/$(1)/original.sv $(FORMAL_DIR)/$(1)/edited.awk.sv
	cd $(FORMAL_DIR)/$(1) && timeout 1800 sby -f sequencer.sby $(3) > $(3).log 2>&1; \
	  echo "sby exit $$?" >> $(3).log
	@grep -e 'summary: ' -e 'DONE' $(FORMAL_DIR)/$(1)/$(3).log | sed 's/^SBY *[0-9:]* //'
endef

# Top mutant 104, issue_build kept through a reset: both tasks must pass
prove-mutant-104: tests/formal/issue_build_kept.awk
	$(call prove_sequencer,mutant_104,$<,prove)
	$(call prove_sequencer,mutant_104,$<,cover)
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/mutant_104/prove.log || \
	  { echo "prove-mutant-104: FAIL, not proven"; exit 1; }
	@test $$(grep -c 'reached cover statement' $(FORMAL_DIR)/mutant_104/cover.log) -eq 2 || \
	  { echo "prove-mutant-104: FAIL, a cover statement not reached"; exit 1; }
	@echo "prove-mutant-104: PASS, equivalent outside reset, both covers reached"

# Bad input: issue_valid kept through a reset must give a counterexample
prove-mutant-104-case: tests/cases/issue_valid_kept.awk
	$(call prove_sequencer,issue_valid_kept,$<,prove)
	@grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/issue_valid_kept/prove.log || \
	  { echo "prove-mutant-104-case: FAIL, no counterexample"; exit 1; }
	@echo "prove-mutant-104-case: PASS, the proof fails on the bad input"
