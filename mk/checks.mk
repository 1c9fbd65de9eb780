ifndef CHECKS_RULES
CHECKS_RULES := 1

CHECKS_DIR = $(BUILD)/checks
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS := $(wildcard models/*.sv)

# a check without its simulator fails rather than passing unseen
simulator = $(if $(strip $(FOUR_STATE_SIM)),$(FOUR_STATE_SIM),$(error FOUR_STATE_SIM is not set, tools/tools.mk names the simulator))

# scan shift through the stitched netlist of a stage
SCAN_STAGE ?= place

slice_SCAN_BLOCKS :=
tracker_SCAN_BLOCKS :=
top_SCAN_BLOCKS = $(slice_DIR)/$(SCAN_STAGE).v $(tracker_DIR)/$(SCAN_STAGE).v

define scan_rules
.PHONY: scan-$(1)
scan-$(1): $$($(1)_DIR)/$(SCAN_STAGE).odb $$(patsubst %.v,%.odb,$$($(1)_SCAN_BLOCKS))
	@echo "scan shift of $$($(1)_TOP) after $(SCAN_STAGE)"
	@python3 scripts/scan/scan_bench.py --netlist $$($(1)_DIR)/$(SCAN_STAGE).v --top $$($(1)_TOP) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --settings flow/$(1)/setup.tcl \
	  $$(if $$($(1)_SCAN_BLOCKS),--stub $$($(1)_SCAN_BLOCKS)) \
	  --simulator '$$(simulator)' --out $(CHECKS_DIR)/scan/$(1)
endef

# the narrowed top holds the same netlist and chains as the base
CHECK_LEVELS := slice tracker top

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# the top with its partitions' netlists in place of the stand-ins
.PHONY: scan-chip
scan-chip: $(top_DIR)/$(SCAN_STAGE).odb $(patsubst %.v,%.odb,$(top_SCAN_BLOCKS))
	@echo "scan shift of $(top_TOP) with its partitions after $(SCAN_STAGE)"
	@python3 scripts/scan/scan_bench.py --netlist $(top_DIR)/$(SCAN_STAGE).v --top $(top_TOP) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --settings flow/top/setup.tcl --block $(top_SCAN_BLOCKS) \
	  --simulator '$(simulator)' --out $(CHECKS_DIR)/scan/chip

# reset of every control output in four-state RTL simulation
slice_FOUR_STATE_RTL = $(slice_RTL)
tracker_FOUR_STATE_RTL = $(tracker_RTL)
top_FOUR_STATE_RTL = $(top_RTL) $(slice_RTL) $(tracker_RTL)
FOUR_STATE_REPLACE ?=

define four_state_rules
.PHONY: four-state-$(1)
four-state-$(1):
	@python3 scripts/four_state/four_state.py --level $(1) \
	  --files $$($(1)_FOUR_STATE_RTL) $(MACRO_MODELS) $(CELL_MODELS) \
	  $$(if $$(strip $$(FOUR_STATE_REPLACE)),--replace $$(FOUR_STATE_REPLACE)) \
	  --simulator '$$(simulator)' --out $$(or $$(FOUR_STATE_OUT),$(CHECKS_DIR)/four_state/$(1))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call four_state_rules,$(level))))

# setup and hold of a top level with its partitions' netlists and parasitics in
# place; it reads the finished layouts and never builds them
FLAT_LEVELS := top narrow

.PHONY: flat-timing
flat-timing:
	@$(if $(filter $(FLAT_LEVELS),$(LEVEL)),,$(error LEVEL must be one of $(FLAT_LEVELS)))
	python3 scripts/flat_timing/flat_timing.py --level $(LEVEL) --build $(BUILD) --out $(CHECKS_DIR)/flat

# ingest to macro write latency of the workload run with the write watch bound
# to the macros, on the RTL and on the synthesized and final netlists of the top
# and its partitions; it reads the netlists and never builds them, and takes the
# registers and clock gate from scripts/latency/sequential_cells.v
LATENCY_THREADS ?= 4
LATENCY_OUT ?= $(CHECKS_DIR)/latency

.PHONY: latency
latency:
	python3 scripts/latency/latency.py --out $(LATENCY_OUT) --threads $(LATENCY_THREADS) \
	  --rtl $(top_RTL) $(slice_RTL) $(tracker_RTL) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --netlist synth $(top_DIR)/synth.v $(slice_DIR)/synth.v $(tracker_DIR)/synth.v \
	  --netlist final $(top_DIR)/final.v $(slice_DIR)/final.v $(tracker_DIR)/final.v

# channels of the narrowed floorplan against the base revision's routed demand
.PHONY: check-channels
check-channels:
	python3 scripts/channels/channels.py --floorplan $(narrow_DIR)/floorplan.def --base-floorplan $(top_DIR)/floorplan.def \
	  --routed $(top_DIR)/final.def --tech $(KIT_TECH_LEF) --lef $(top_BLOCK_LEFS) --settings flow/top/setup.tcl

# cells that each flow step added, by kind, from the routed layouts; it never builds them
CELL_LEVELS ?= slice tracker top narrow

.PHONY: cell-kinds
cell-kinds:
	python3 scripts/cells/cell_kinds.py $(CELL_LEVELS) --build $(BUILD)

# each macro's clock against the median of its write and read registers, at SS
# and FF, on the partitions' final layouts; it never builds them
.PHONY: memory-clocks
memory-clocks:
	python3 scripts/clock/memory_clocks.py slice tracker --build $(BUILD) --out $(CHECKS_DIR)/memory

# one memory's clock path: make memory-path MEMORY_LEVEL=slice MEMORY_MACRO=NAME [MEMORY_CORNER=fast]
.PHONY: memory-path
MEMORY_CORNER ?= fast
memory-path:
	python3 scripts/clock/memory_clocks.py $(or $(MEMORY_LEVEL),$(error MEMORY_LEVEL is not set)) \
	  --path $(or $(MEMORY_MACRO),$(error MEMORY_MACRO is not set)) --corner $(MEMORY_CORNER) \
	  --build $(BUILD) --out $(CHECKS_DIR)/memory

# the routed slice with its clock tree and each SRAM's own clock buffer drawn
.PHONY: slice-clock-picture
slice-clock-picture:
	python3 scripts/pictures/clock_overlay.py $(slice_DIR)/final.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --width 400 --out $(slice_DIR)/clock.png

.PHONY: scan four-state checks-print-%
scan: $(addprefix scan-,$(CHECK_LEVELS)) scan-chip
four-state: $(addprefix four-state-,$(CHECK_LEVELS))

checks-print-%:
	@echo '$($*)'

endif
