ifndef RELEASE_RULES
RELEASE_RULES := 1

HANDOFF := $(BUILD)/handoff

# hand-off views of one level: layout, netlist, parasitics and constraints, and
# for a partition its abstract and timing views
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_DIR)/final.gds $$(if $$(filter slice tracker,$(1)),$$($(1)_DIR)/$$($(1)_TOP).lef)
	@rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1)
	cp $$($(1)_DIR)/final.gds $(HANDOFF)/$(1)/$$($(1)_TOP).gds
	cp $$($(1)_DIR)/final.v $(HANDOFF)/$(1)/$$($(1)_TOP).v
	cp $$($(1)_DIR)/final.def $(HANDOFF)/$(1)/$$($(1)_TOP).def
	cp $$($(1)_DIR)/eco.spef $(HANDOFF)/$(1)/$$($(1)_TOP).spef
	cp constraints/$$($(1)_TOP).sdc constraints/$$($(1)_TOP)_func.sdc constraints/$$($(1)_TOP)_shift.sdc $(HANDOFF)/$(1)/
	$$(if $$(filter slice tracker,$(1)),cp $$($(1)_DIR)/$$($(1)_TOP).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$$($(1)_TOP)_$$(corner).lib) $(HANDOFF)/$(1)/)
	@ls $(HANDOFF)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Each step runs even when an earlier one fails, and the
# summary at the end lists them all.
SIGNOFF_OUT := $(BUILD)/release
SIGNOFF_STEPS := layouts signoff-slice signoff-tracker signoff-top signoff-narrow \
  clock floorplan pins port-buffers flat-timing channels scan four-state

release_step = mkdir -p $(SIGNOFF_OUT); if ( $(2) ) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
  echo "$$result" > $(SIGNOFF_OUT)/$(1).result; printf '%-16s %s\n' $(1) $$result

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	@$(call release_step,layouts,$(MAKE) --no-print-directory slice-abstract tracker-abstract top-final narrow-final handoff)
	@$(call release_step,signoff-slice,signoff run signoff/ppe_slice.toml)
	@$(call release_step,signoff-tracker,signoff run signoff/ppe_tracker.toml)
	@$(call release_step,signoff-top,signoff run signoff/ppe_top.toml)
	@$(call release_step,signoff-narrow,signoff run signoff/ppe_top.toml -D revision=narrowed -D layout=narrow)
	@$(call release_step,clock,python3 scripts/check_clock.py --stage final)
	@$(call release_step,floorplan,$(MAKE) --no-print-directory check-floorplan)
	@$(call release_step,pins,$(MAKE) --no-print-directory check-pins)
	@$(call release_step,port-buffers,$(MAKE) --no-print-directory check-port-buffers)
	@$(call release_step,flat-timing,$(MAKE) --no-print-directory flat-timing LEVEL=top && $(MAKE) --no-print-directory flat-timing LEVEL=narrow)
	@$(call release_step,channels,$(MAKE) --no-print-directory check-channels)
	@$(call release_step,scan,$(MAKE) --no-print-directory scan SCAN_STAGE=final)
	@$(call release_step,four-state,$(MAKE) --no-print-directory four-state)
	@failed=$$(grep -l fail $(SIGNOFF_OUT)/*.result | wc -l); echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(SIGNOFF_OUT)"; \
	  [ $$failed -eq 0 ]

endif
