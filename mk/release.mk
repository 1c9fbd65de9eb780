ifndef RELEASE_RULES
RELEASE_RULES := 1

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/checks/handoff

# Each level's views under its module's name: GDS, LEF, Liberty and measured
# insertion at each corner, routed netlist, DEF and database, SPEF, and the
# SDC of each mode with the file they share. The manifest lists every file
# with its hash and the commit of the work tree.
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/$$($(1)_TOP).lef
	@python3 scripts/handoff/manifest.py collect --build $(BUILD) --handoff $(HANDOFF) $(1)=$$($(1)_TOP)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
	@python3 scripts/handoff/manifest.py write --build $(BUILD) --handoff $(HANDOFF) $(foreach level,$(LEVELS),$(level)=$($(level)_TOP))

# The views read back: the partitions' LEF and Liberty in the sessions of both
# tops, each top's own views around a generated wrapper, every GDS against its
# LEF, and the manifest against the files. It reads the hand-off as it is and
# never builds it.
handoff_python = $(if $(strip $(PYTHON_EXE)),$(PYTHON_EXE),$(error PYTHON_EXE is not set, it names the Python with KLayout))

.PHONY: handoff-check
HANDOFF_JOBS ?= 4
handoff-check:
	$(handoff_python) scripts/handoff/check_views.py --handoff $(HANDOFF) --out $(HANDOFF_CHECK) --levels $(LEVELS) --jobs $(HANDOFF_JOBS)

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Each step runs even when an earlier one fails, and the
# summary at the end lists them all.
SIGNOFF_OUT := $(BUILD)/release
SIGNOFF_STEPS := layouts signoff-slice signoff-tracker signoff-top signoff-narrow \
  flat-timing clock floorplan pins channels views latency scan four-state
# make signoff SIGNOFF_RECORD=--release runs each level's release bars instead,
# against the committed record, which a release run may not write.
SIGNOFF_RECORD ?= --record
# cores for each of the two runs side by side; more ran the machine out of memory
SIGNOFF_JOBS ?= 6

release_step = mkdir -p $(SIGNOFF_OUT); if ( $(2) ) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
  echo "$$result" > $(SIGNOFF_OUT)/$(1).result; printf '%-16s %s\n' $(1) $$result

# Whole runs go two at a time, the partitions and then the tops, since each
# takes much of the machine's memory. The narrowed revision's frozen table
# reads the base's final layout, which its run leaves as it is.
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	@$(call release_step,layouts,$(MAKE) --no-print-directory slice-abstract tracker-abstract top-final narrow-final handoff)
	@{ $(call release_step,signoff-slice,signoff run signoff/ppe_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); } & \
	  { $(call release_step,signoff-tracker,signoff run signoff/ppe_tracker.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); }; wait
	@{ $(call release_step,signoff-top,signoff run signoff/ppe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); } & \
	  { $(call release_step,signoff-narrow,signoff run signoff/ppe_top_narrowed.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)); }; wait
	@$(call release_step,flat-timing,$(MAKE) --no-print-directory flat-timing LEVEL=top && $(MAKE) --no-print-directory flat-timing LEVEL=narrow)
	@$(call release_step,clock,$(MAKE) --no-print-directory check-clock)
	@$(call release_step,floorplan,$(MAKE) --no-print-directory check-floorplan)
	@$(call release_step,pins,$(MAKE) --no-print-directory check-pins)
	@$(call release_step,channels,$(MAKE) --no-print-directory check-channels)
	@$(call release_step,views,$(MAKE) --no-print-directory handoff-check)
	@$(call release_step,latency,$(MAKE) --no-print-directory latency)
	@$(call release_step,scan,$(MAKE) --no-print-directory scan SCAN_STAGE=final)
	@$(call release_step,four-state,$(MAKE) --no-print-directory four-state)
	@failed=$$(grep -l fail $(SIGNOFF_OUT)/*.result | wc -l); echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(SIGNOFF_OUT)"; \
	  [ $$failed -eq 0 ]

endif
