ifndef CI_RULES
CI_RULES := 1

comma := ,
CI_MAKEFILES := $(firstword $(MAKEFILE_LIST)) $(lastword $(MAKEFILE_LIST))

CI_OUT := $(BUILD)/ci/run
CI_STEPS := signoff-top flow-slice early-slice early-tracker early-top floorplan-slice tracker-bench checks
CI_JOBS ?= 3

# one step: its own log, a result file, and one line on the console
ci_step = mkdir -p $(CI_OUT); start=$$(date +%s); \
  if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
  seconds=$$(( $$(date +%s) - start )); echo "$$result $$seconds" > $(CI_OUT)/$(1).result; \
  printf '%-16s %s after %s s\n' $(1) $$result $$seconds

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); start=$$(date +%s); \
	$(MAKE) --no-print-directory $(addprefix -f ,$(CI_MAKEFILES)) -j$(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=fail; [ -f $(CI_OUT)/$$step.result ] && read result seconds < $(CI_OUT)/$$step.result; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "== $$step failed; the end of $(CI_OUT)/$$step.log:"; tail -n 30 $(CI_OUT)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-step-signoff-top:
	@$(call ci_step,signoff-top,signoff run signoff/ppe_top.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_OUT)/s_top)

ci-step-flow-slice:
	@$(call ci_step,flow-slice,$(MAKE) --no-print-directory ci-flow)

ci-step-early-slice: ci-step-flow-slice
	@$(call ci_step,early-slice,signoff run signoff/ppe_slice.toml --early $(slice_DIR)/place.def --out $(CI_OUT)/early_slice)

ci-step-early-tracker:
	@$(call ci_step,early-tracker,$(MAKE) --no-print-directory tracker-synth && signoff run signoff/ppe_tracker.toml --early $(tracker_NETLIST) --out $(CI_OUT)/early_tracker)

ci-step-early-top:
	@$(call ci_step,early-top,$(MAKE) --no-print-directory top-synth && signoff run signoff/ppe_top.toml --early $(top_NETLIST) --out $(CI_OUT)/early_top)

ci-step-floorplan-slice: ci-step-flow-slice
	@$(call ci_step,floorplan-slice,python3 scripts/check_floorplan.py slice --placed $(slice_DIR)/place.def \
	  --floorplan $(slice_DIR)/floorplan.def --settings flow/slice/setup.tcl flow/slice/floorplan.tcl)

# the tracker's unit bench, with the saturation step that the sign-off runs leave out
ci-step-tracker-bench:
	@$(call ci_step,tracker-bench,$(MAKE) --no-print-directory tracker-bench BENCH_DIR=$(CI_OUT)/bench)

# pytest exits 5 when it collects nothing, which must not pass for a run of the checks
ci-step-checks:
	@$(call ci_step,checks,python3 -m pytest -q -p no:cacheprovider tests $(wildcard model); code=$$?; \
	  [ $$code -ne 5 ] || echo "no test was collected"; exit $$code)

# the project's own checks outside CI, on every level's latest layout
.PHONY: check-floorplan check-clock
check-floorplan:
	python3 scripts/check_floorplan.py slice --placed $(slice_DIR)/place.def --floorplan $(slice_DIR)/floorplan.def \
	  --settings flow/slice/setup.tcl flow/slice/floorplan.tcl
	python3 scripts/check_floorplan.py tracker --placed $(tracker_DIR)/place.def --floorplan $(tracker_DIR)/floorplan.def \
	  --settings flow/tracker/setup.tcl flow/tracker/floorplan.tcl
	python3 scripts/check_floorplan.py top --placed $(top_DIR)/place.def --settings flow/top/setup.tcl \
	  --lef $(tracker_DIR)/ppe_tracker.lef $(slice_DIR)/ppe_slice.lef
	python3 scripts/check_floorplan.py top --placed $(narrow_DIR)/place.def --settings flow/top/setup.tcl \
	  --lef $(tracker_DIR)/ppe_tracker.lef $(slice_DIR)/ppe_slice.lef --revision narrowed

# The partitions are measured here on their own final layouts. The top layouts
# are judged on the arrival tables of the flat timing runs, which this rule
# never starts: it fails while a table is missing or older than the layouts,
# until make flat-timing LEVEL=top and LEVEL=narrow time them again.
check-clock:
	python3 scripts/check_clock.py --stage final --flat $(BUILD)/checks/flat --build $(BUILD)

endif
