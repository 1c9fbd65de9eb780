ifndef PROOFS_RULES
PROOFS_RULES := 1

# mutants of the sign-off draw proved against the original RTL
# (scripts/proofs/cases.toml); a case passes only with its expected verdict
PROOFS_DIR = $(BUILD)/proofs
PROOF_CASES_FILE ?= scripts/proofs/cases.toml
PROOF_CASES ?= slice_15 slice_15_reads_only tracker_3 tracker_3_reset_high tracker_3_any_fire
PROOF_JOBS ?= 3
PROOF_TIMEOUT ?= 300
PROOF_LIBS = $(filter $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_%,$(KIT_SLOW_LIBS)) \
  $(filter $(KIT_LIB_DIR)/fakeram%,$(KIT_SLOW_LIBS))

# the level's RTL list is named by the case's first word
proof_rtl = $($(firstword $(subst _, ,$(1)))_RTL)

.PHONY: mutant-proofs $(addprefix proof-,$(PROOF_CASES))
mutant-proofs:
	@rm -f $(addsuffix /result.txt,$(addprefix $(PROOFS_DIR)/,$(PROOF_CASES))); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(PROOF_JOBS) $(addprefix proof-,$(PROOF_CASES)); status=$$?; \
	for case in $(PROOF_CASES); do \
	  cat $(PROOFS_DIR)/$$case/result.txt 2>/dev/null || { echo "$$case: no result"; tail -n 5 $(PROOFS_DIR)/$$case.out; }; \
	done; \
	echo "mutant proofs took $$(( $$(date +%s) - start )) s"; \
	exit $$status

$(addprefix proof-,$(PROOF_CASES)): proof-%:
	@mkdir -p $(PROOFS_DIR); python3 scripts/proofs/prove.py --cases $(PROOF_CASES_FILE) --case $* --rtl $(call proof_rtl,$*) --lib $(PROOF_LIBS) \
	  --out $(PROOFS_DIR)/$* --timeout $(PROOF_TIMEOUT) \
	  > $(PROOFS_DIR)/$*.out 2>&1

endif
