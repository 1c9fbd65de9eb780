ifndef ECO_RULES
ECO_RULES := 1

# the ECO's sources, a copy of the frozen trees with the patch applied
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH := eco/stall_count.patch
ECO_TREES := rtl tb tests model models
ECO_FILES = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort)

$(ECO_DIR)/src.sig: FORCE
	@$(call sign,$(ECO_PATCH) $(ECO_FILES) mk/eco.mk,$(ECO_TREES))

# A hunk that needs an offset fails as well, because the patch must fit the
# frozen sources exactly.
$(ECO_DIR)/src.stamp: $(ECO_DIR)/src.sig
	@echo "ECO sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -a $(ECO_TREES) $(ECO_SRC)/
	@find $(ECO_SRC) -depth \( -name __pycache__ -o -name .pytest_cache \) -exec rm -rf {} +
	@patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  > $(ECO_DIR)/patch.log 2>&1 && ! grep -q '^Hunk' $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); echo "$(ECO_PATCH) does not apply cleanly to $(ECO_TREES)"; exit 1; }
	@cd $(ECO_SRC) && python3 tests/gen/gen_cases.py > $(abspath $(ECO_DIR))/gen_cases.log 2>&1 \
	  || { cat $(abspath $(ECO_DIR))/gen_cases.log; exit 1; }
	@cat $(ECO_DIR)/gen_cases.log
	@touch $@

.PHONY: eco-sources eco-bench eco-model eco-tracker-bench eco-top-bench eco-four-state
eco-sources: $(ECO_DIR)/src.stamp

eco-bench: eco-model eco-tracker-bench eco-top-bench eco-four-state

# pytest exits 5 when it collects nothing
eco-model: $(ECO_DIR)/src.stamp
	@cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model; code=$$?; \
	  [ $$code -ne 5 ] || echo "no model test was collected"; exit $$code

# the tracker's unit bench: the whole sequence, the sign-off runs, the stall count alone and four states
ECO_TRACKER_RUNS = python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join(run for bench in config["extra_bench"] if bench["top"] == "tb_tracker" for run in bench["plusargs"]))' \
  signoff/ppe_tracker_design.toml

eco-tracker-bench: $(ECO_DIR)/src.stamp
	@runs=$$($(ECO_TRACKER_RUNS)) && [ -n "$$runs" ] || { echo "no tracker runs in signoff/ppe_tracker.toml"; exit 1; }; \
	for run in all $$runs +test=stall_count four-state; do \
	  echo "tracker unit bench, $$run"; out=$(abspath $(ECO_DIR))/tracker_$${run#+test=}.out; \
	  BUILD=$(abspath $(ECO_DIR)) $(ECO_SRC)/tests/tracker/run.sh $${run/#all/} > $$out 2>&1 \
	    || { grep -v '^- ' $$out | tail -n 30; exit 1; }; \
	  grep -v '^- ' $$out | tail -n 2; \
	done

# The top bench as the design files give it, built once and run from the
# copy's root for every run of both design files, with the first clock's
# period last. The kit's model of the clock gate cell is compiled in.
ECO_DESIGNS := designs/ppe_top.json designs/ppe_tracker.json
ECO_TOP_BUILD = $(ECO_DIR)/top_bench
ECO_CELL_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_RUN_TIMEOUT ?= 300

ECO_TOP_FILES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(path.removeprefix("build/eco/src/") for path in design["files"] + design["bench"]["files"]))' \
  designs/ppe_top.json
ECO_TOP_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/ppe_top.json
ECO_TOP_RUNS = python3 -c 'import json, sys; \
  runs = [run for path in sys.argv[1:] for run in json.load(open(path))["bench"]["plusargs"]]; \
  assert all(" " not in run for run in runs), "a run of several plusargs"; \
  print(" ".join(dict.fromkeys(runs)))' $(ECO_DESIGNS)

eco-top-bench: $(ECO_DIR)/src.stamp
	@echo "top bench build"
	@mkdir -p $(ECO_TOP_BUILD)
	@files=$$($(ECO_TOP_FILES)) || exit 1; cd $(ECO_SRC) && \
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-SPECIFYIGN --top-module ppe_tb $$files models/*.sv $(ECO_CELL_MODEL) \
	  -Mdir $(abspath $(ECO_TOP_BUILD)) -o tb > $(abspath $(ECO_TOP_BUILD))/build.log 2>&1 \
	  || { tail -n 20 $(abspath $(ECO_TOP_BUILD))/build.log; exit 1; }
	@period=$$($(ECO_TOP_PERIOD)) && runs=$$($(ECO_TOP_RUNS)) || exit 1; \
	cd $(ECO_SRC); failed=0; count=0; \
	for run in $$runs; do \
	  count=$$((count + 1)); log=$(abspath $(ECO_TOP_BUILD))/$${run#+test=}.log; start=$$(date +%s); \
	  timeout $(ECO_RUN_TIMEOUT) $(abspath $(ECO_TOP_BUILD))/tb $$run +period_ns=$$period > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E '^(MISMATCH|BENCH FAIL|%Error|%Fatal)' $$log; then \
	    result=pass; else result=fail; failed=$$((failed + 1)); fi; \
	  printf 'top bench %-20s %s after %s s, %s STALL_COUNT reads\n' $$run $$result $$(( $$(date +%s) - start )) \
	    $$(grep -c '^STALL_COUNT' $$log); \
	  [ $$result = pass ] || grep -E '^(MISMATCH|BENCH FAIL|%Error|%Fatal)' $$log | head -n 5; \
	done; \
	echo "$$count top bench runs, $$failed failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# the reset checks of make four-state on the patched RTL
eco_rtl = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(1))

eco-four-state: $(ECO_DIR)/src.stamp
	@$(MAKE) --no-print-directory four-state-tracker tracker_RTL='$(call eco_rtl,$(tracker_RTL))' \
	  FOUR_STATE_OUT=$(ECO_DIR)/four_state/tracker
	@$(MAKE) --no-print-directory four-state-top top_RTL='$(call eco_rtl,$(top_RTL))' \
	  tracker_RTL='$(call eco_rtl,$(tracker_RTL))' slice_RTL='$(call eco_rtl,$(slice_RTL))' \
	  FOUR_STATE_OUT=$(ECO_DIR)/four_state/top

endif
