ifndef BENCH_RULES
BENCH_RULES := 1

BENCH_DIR ?= $(BUILD)/checks/bench

.PHONY: bench model-tests tracker-bench top-bench top-bench-depth
bench: model-tests tracker-bench top-bench top-bench-depth four-state

# pytest exits 5 when it collects nothing
model-tests:
	@python3 -m pytest -q -p no:cacheprovider model; code=$$?; \
	  [ $$code -ne 5 ] || echo "no model test was collected"; exit $$code

# the tracker's unit bench: the whole sequence, the sign-off runs, the stall count alone and four states
TRACKER_SIGNOFF_RUNS = python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join(run for bench in config["extra_bench"] if bench["top"] == "tb_tracker" for run in bench["plusargs"]))' \
  signoff/ppe_tracker_design.toml

# The saturation step of +test=stall_count forces the count through the RTL's
# hierarchy, so it runs only here, where tests/tracker/tracker.f defines
# TRACKER_RTL_HIERARCHY, and never in the sign-off command's flattened copies.
tracker-bench:
	@runs=$$($(TRACKER_SIGNOFF_RUNS)) && [ -n "$$runs" ] || { echo "no tracker runs in signoff/ppe_tracker_design.toml"; exit 1; }; \
	mkdir -p $(BENCH_DIR); \
	for run in all $$runs +test=stall_count four-state; do \
	  echo "tracker unit bench, $$run"; out=$(abspath $(BENCH_DIR))/tracker_$${run#+test=}.out; \
	  BUILD=$(abspath $(BENCH_DIR)) tests/tracker/run.sh $${run/#all/} > $$out 2>&1 \
	    || { grep -v '^- ' $$out | tail -n 30; exit 1; }; \
	  if grep -q '^saturation step left out' $$out; then echo "the saturation step did not run"; exit 1; fi; \
	  grep -v '^- ' $$out | tail -n 2; \
	done

# The top bench as the design files give it, built once and run for every run
# of both design files, with the first clock's period. The kit's model of the
# clock gate cell is compiled in.
TOP_BENCH_DESIGNS := designs/ppe_top.json designs/ppe_tracker.json
TOP_BENCH_BUILD = $(BENCH_DIR)/top_bench
TOP_BENCH_CELL_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_BENCH_TIMEOUT ?= 300

TOP_BENCH_FILES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' designs/ppe_top.json
TOP_BENCH_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/ppe_top.json
TOP_BENCH_RUNS = python3 -c 'import json, sys; \
  runs = [run for path in sys.argv[1:] for run in json.load(open(path))["bench"]["plusargs"]]; \
  assert all(" " not in run for run in runs), "a run of several plusargs"; \
  print(" ".join(dict.fromkeys(runs)))' $(TOP_BENCH_DESIGNS)

# build the bench into $(1) from the files that $(2) prints, then run every run that $(3) prints
define top_bench_recipe
	@mkdir -p $(1)
	@files=$$($(2)) || exit 1; \
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-SPECIFYIGN --top-module ppe_tb $$files models/*.sv $(TOP_BENCH_CELL_MODEL) \
	  -Mdir $(1) -o tb > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
	@period=$$($(TOP_BENCH_PERIOD)) && runs=$$($(3)) || exit 1; \
	failed=0; count=0; \
	for run in $$runs; do \
	  count=$$((count + 1)); log=$(1)/$${run#+test=}.log; start=$$(date +%s); \
	  timeout $(TOP_BENCH_TIMEOUT) $(1)/tb $$run +period_ns=$$period > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E '^(MISMATCH|BENCH FAIL|%Error|%Fatal)' $$log; then \
	    result=pass; else result=fail; failed=$$((failed + 1)); fi; \
	  printf 'top bench %-20s %s after %s s, %s STALL_COUNT reads\n' $$run $$result $$(( $$(date +%s) - start )) \
	    $$(grep -c '^STALL_COUNT' $$log); \
	  [ $$result = pass ] || grep -E '^(MISMATCH|BENCH FAIL|%Error|%Fatal)' $$log | head -n 5; \
	done; \
	echo "$$count top bench runs$(4), $$failed failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
endef

top-bench:
	@echo "top bench build"
	$(call top_bench_recipe,$(TOP_BENCH_BUILD),$(TOP_BENCH_FILES),$(TOP_BENCH_RUNS),)

# The top bench at another PORT_QUEUE_DEPTH, built from a copy of the package in
# its own build folder. The expected results hold at every depth, because the
# model knows no queue.
BENCH_DEPTH ?= 5
BENCH_DEPTH_RUNS ?= +test=backpressure
TOP_BENCH_DEPTH_BUILD = $(BENCH_DIR)/top_bench_depth_$(BENCH_DEPTH)
TOP_BENCH_DEPTH_FILES = $(TOP_BENCH_FILES) | sed 's|rtl/ppe_pkg.sv|$(TOP_BENCH_DEPTH_BUILD)/ppe_pkg.sv|'

top-bench-depth:
	@echo "top bench build at PORT_QUEUE_DEPTH $(BENCH_DEPTH)"
	@mkdir -p $(TOP_BENCH_DEPTH_BUILD)
	@sed -E 's/(PORT_QUEUE_DEPTH = )[0-9]+;/\1$(BENCH_DEPTH);/' rtl/ppe_pkg.sv > $(TOP_BENCH_DEPTH_BUILD)/ppe_pkg.sv
	@grep -q 'PORT_QUEUE_DEPTH = $(BENCH_DEPTH);' $(TOP_BENCH_DEPTH_BUILD)/ppe_pkg.sv \
	  || { echo "PORT_QUEUE_DEPTH not found in rtl/ppe_pkg.sv"; exit 1; }
	$(call top_bench_recipe,$(TOP_BENCH_DEPTH_BUILD),$(TOP_BENCH_DEPTH_FILES),echo $(BENCH_DEPTH_RUNS), at depth $(BENCH_DEPTH))

endif
