SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/kit.mk

BUILD ?= build
EQUIV_STAGE ?= place
PICTURE_STAGE ?= place
VIEW_CORNERS := slow typical fast
SDC_HELPERS := /opt/signoff
export FLOW_ROOT := $(CURDIR)
export PNR_THREADS

WRAPPERS := rtl/ppe_sram_64x256.sv rtl/ppe_sram_256x32.sv rtl/ppe_clock_gate.sv rtl/ppe_sync.sv rtl/ppe_reset_sync.sv

slice_TOP := ppe_slice
slice_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_slice*.sv))
slice_BOXES :=
slice_CLOCKS := clk
slice_CORNERS := slow fast

tracker_TOP := ppe_tracker
tracker_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_tracker*.sv))
tracker_BOXES :=
tracker_CLOCKS := clk reg_clk
tracker_CORNERS := slow fast

top_TOP := ppe_top
top_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_top*.sv)) rtl/ppe_tracker.sv rtl/ppe_slice.sv
top_BOXES := ppe_tracker ppe_slice
top_CLOCKS := clk reg_clk
top_CORNERS := slow fast
top_BLOCK_VIEWS = $(BUILD)/tracker/ppe_tracker $(BUILD)/slice/ppe_slice
top_BLOCK_LEFS = $(addsuffix .lef,$(top_BLOCK_VIEWS))
top_BLOCK_LIBS = $(foreach corner,$(VIEW_CORNERS),$(addsuffix _$(corner).lib,$(top_BLOCK_VIEWS)) \
  $(addsuffix _$(corner).insertion,$(top_BLOCK_VIEWS)))
top_BLOCK_GDS = $(BUILD)/tracker/final.gds $(BUILD)/slice/final.gds

# the narrowed revision of the top: same netlist, 10 um channels, the base's pins
narrow_TOP := ppe_top
narrow_RTL = $(top_RTL)
narrow_BOXES := $(top_BOXES)
narrow_CLOCKS := $(top_CLOCKS)
narrow_CORNERS := $(top_CORNERS)
narrow_BLOCK_VIEWS = $(top_BLOCK_VIEWS)
narrow_BLOCK_LEFS = $(top_BLOCK_LEFS)
narrow_BLOCK_LIBS = $(top_BLOCK_LIBS) $(BUILD)/narrow/base_pins.tsv
narrow_BLOCK_GDS = $(top_BLOCK_GDS)
narrow_PIN_TABLE = $(BUILD)/narrow/base_pins.tsv
narrow_EXTRA_FLOW = $(wildcard flow/top/*.tcl)

LEVELS := slice tracker top narrow

# a stage reruns only when the content of its inputs changes: its signature
# file is rewritten, and so made newer, only when the hashes differ.
sign = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/kit.mk tools/tools.mk $(PNR_HOOKS)

.PHONY: FORCE
FORCE:

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$$($(1)_TOP)_flow.sdc
$(1)_SDC_FILES := $$(wildcard constraints/$$($(1)_TOP)*.sdc)
$(1)_NETLIST := $$($(1)_DIR)/synth.v
$(1)_ENV = FLOW_LEVEL=$(1) FLOW_OUT=$$($(1)_DIR) FLOW_TOP=$$($(1)_TOP) FLOW_NETLIST=$$($(1)_NETLIST) \
  FLOW_SDC=$$($(1)_SDC) FLOW_BLOCK_LEFS='$$($(1)_BLOCK_LEFS)' FLOW_BLOCK_VIEWS='$$($(1)_BLOCK_VIEWS)' \
  FLOW_CORNERS='$$($(1)_CORNERS)' $$(if $$($(1)_PIN_TABLE),FLOW_PIN_TABLE=$$($(1)_PIN_TABLE))

$$($(1)_DIR)/synth.sig: $$($(1)_SDC) FORCE
	@$$(call sign,$$($(1)_RTL) $$($(1)_SDC_FILES) tools/synth.tcl flow/kit.mk tools/tools.mk,$$($(1)_TOP) $$($(1)_BOXES))

$$($(1)_NETLIST): $$($(1)_DIR)/synth.sig
	@echo "synthesis of $$($(1)_TOP)"
	@rm -rf $$($(1)_DIR)/synth
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$($(1)_DIR)/synth SYNTH_NETLIST=$$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_BLACKBOXES='$$($(1)_BOXES)' \
	SYNTH_FILES='$$($(1)_RTL)' SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(SYNTH) > $$($(1)_DIR)/synth.log 2>&1 || { tail -n 30 $$($(1)_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $$($(1)_DIR)/synth/results.rpt

$$($(1)_DIR)/floorplan.sig: $$($(1)_NETLIST) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) FORCE
	@$$(call sign,$$($(1)_NETLIST) $$($(1)_SDC_FILES) flow/floorplan.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS),$(PNR_THREADS) $$($(1)_CORNERS))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.sig
	@echo "floorplan of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/floorplan.tcl $$($(1)_DIR)/floorplan.log

$$($(1)_DIR)/place.sig: $$($(1)_DIR)/floorplan.odb FORCE
	@$$(call sign,$$($(1)_DIR)/floorplan.odb $$($(1)_BLOCK_LIBS) $$($(1)_SDC_FILES) flow/place.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB),$(PNR_THREADS) $$($(1)_CORNERS))

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.sig
	@echo "place of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/place.tcl $$($(1)_DIR)/place.log
	@cat $$($(1)_DIR)/place_summary.txt

$$($(1)_DIR)/tree.sig: $$($(1)_DIR)/place.odb FORCE
	@$$(call sign,$$($(1)_DIR)/place.odb $$($(1)_BLOCK_LIBS) $$($(1)_SDC_FILES) flow/tree.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB),$(PNR_THREADS))

$$($(1)_DIR)/tree.odb: $$($(1)_DIR)/tree.sig
	@echo "clock tree of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/tree.tcl $$($(1)_DIR)/tree.log

$$($(1)_DIR)/cts.sig: $$($(1)_DIR)/tree.odb FORCE
	@$$(call sign,$$($(1)_DIR)/tree.odb $$($(1)_BLOCK_LIBS) $$($(1)_SDC_FILES) flow/cts.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB) $(PNR_HOOKS),$(PNR_THREADS) $$($(1)_CORNERS))

$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.sig
	@echo "repair after the clock tree of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/cts.tcl $$($(1)_DIR)/cts.log
	@cat $$($(1)_DIR)/cts_summary.txt

$$($(1)_DIR)/route.sig: $$($(1)_DIR)/cts.odb FORCE
	@$$(call sign,$$($(1)_DIR)/cts.odb $$($(1)_BLOCK_LIBS) $$($(1)_SDC_FILES) flow/route.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB),$(PNR_THREADS) $$($(1)_CORNERS))

$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.sig
	@echo "routing of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/route.tcl $$($(1)_DIR)/route.log
	@$$(if $$(wildcard flow/$(1)/trim.tcl),$$($(1)_ENV) $(PNR) flow/$(1)/trim.tcl $$($(1)_DIR)/trim.log && grep '^clock:' $$($(1)_DIR)/trim.log)
	@cat $$($(1)_DIR)/route_summary.txt

$$($(1)_DIR)/eco.sig: $$($(1)_DIR)/route.odb FORCE
	@$$(call sign,$$($(1)_DIR)/route.odb $$($(1)_BLOCK_LIBS) $$($(1)_SDC_FILES) flow/eco.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB) $(PNR_HOOKS),$(PNR_THREADS) $$($(1)_CORNERS))

$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/eco.sig
	@echo "routed repair of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/eco.tcl $$($(1)_DIR)/eco.log
	@cat $$($(1)_DIR)/eco_summary.txt

$$($(1)_DIR)/final.sig: $$($(1)_DIR)/eco.odb FORCE
	@$$(call sign,$$($(1)_DIR)/eco.odb flow/final.tcl flow/merge_gds.py $$(wildcard flow/$(1)/*.tcl) $$($(1)_EXTRA_FLOW) $(FLOW_LIB) $$($(1)_BLOCK_GDS) $$(if $$($(1)_HOLD_TARGET),$(HOLD_ECO_FILES) $$($(1)_BLOCK_LIBS)),$(PNR_THREADS) $$($(1)_CORNERS) $$($(1)_HOLD_TARGET))

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.sig
	@echo "fill and layout of $$($(1)_TOP)"
	@$$($(1)_ENV) $(PNR) flow/final.tcl $$($(1)_DIR)/final.log
	@GDS_DEF=$$($(1)_DIR)/final.def GDS_OUT=$$@ GDS_BLOCK_LEFS='$$($(1)_BLOCK_LEFS)' GDS_BLOCKS='$$($(1)_BLOCK_GDS)' \
	  klayout -zz -r flow/merge_gds.py > $$($(1)_DIR)/gds.log 2>&1 || { tail -n 20 $$($(1)_DIR)/gds.log; exit 1; }
	@tail -n 1 $$($(1)_DIR)/gds.log
	$$(if $$($(1)_HOLD_TARGET),@$$(call hold_eco,$(1)))

# a partition's views come from its routed database, one corner a session
$$($(1)_DIR)/abstract.sig: $$($(1)_DIR)/final.gds FORCE
	@$$(call sign,$$($(1)_DIR)/final.odb $$($(1)_DIR)/eco.spef $$($(1)_SDC_FILES) flow/abstract.tcl $(FLOW_LIB),$(VIEW_CORNERS))

$$($(1)_DIR)/$$($(1)_TOP).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$$($(1)_TOP)_$$(corner).lib $$($(1)_DIR)/$$($(1)_TOP)_$$(corner).insertion) &: $$($(1)_DIR)/abstract.sig
	@echo "views of $$($(1)_TOP)"
	@for corner in $(VIEW_CORNERS); do \
	  $$($(1)_ENV) FLOW_VIEW_CORNER=$$$$corner $(PNR) flow/abstract.tcl $$($(1)_DIR)/abstract_$$$$corner.log || exit 1; \
	done

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-tree $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-abstract $(1)-equiv $(1)-picture
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-place: $$($(1)_DIR)/place.odb
$(1)-tree: $$($(1)_DIR)/tree.odb
$(1)-cts: $$($(1)_DIR)/cts.odb
$(1)-route: $$($(1)_DIR)/route.odb
$(1)-eco: $$($(1)_DIR)/eco.odb
$(1)-final: $$($(1)_DIR)/final.gds
$(1)-abstract: $$($(1)_DIR)/$$($(1)_TOP).lef

$(1)-picture: $$($(1)_DIR)/$(PICTURE_STAGE).odb
	@PICTURE_DEF=$$($(1)_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$$($(1)_DIR)/$(PICTURE_STAGE).png PICTURE_WIDTH=800 \
	PICTURE_LEFS='$$($(1)_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/pictures/layout.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }

$(1)-equiv: $$($(1)_DIR)/$(EQUIV_STAGE).odb
	@echo "equivalence of $$($(1)_TOP) after $(EQUIV_STAGE)"
	@$(EQUIV) $$($(1)_DIR)/equiv $$($(1)_TOP) $$($(1)_DIR)/$(EQUIV_STAGE).v $$($(1)_DIR)/synth/stages \
	  '$$($(1)_RTL)' '$(KIT_SLOW_LIBS)' '$$($(1)_CLOCKS)' '$$($(1)_BOXES)'
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(BUILD)/narrow/base_pins.tsv: $(top_DIR)/floorplan.odb
	@mkdir -p $(@D)
	@python3 scripts/pins/pins.py table $(top_DIR)/floorplan.def $@

# the kept edges of the narrowed revision against the base
.PHONY: check-pins
check-pins: $(top_DIR)/final.gds $(narrow_DIR)/final.gds
	python3 scripts/pins/pins.py compare $(top_DIR)/final.def $(narrow_DIR)/final.def --shift 20

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

# continuous integration: the slice through placement, then its netlist proved against the RTL
.PHONY: ci-flow
ci-flow: slice-place
	$(MAKE) slice-equiv

-include mk/ci.mk
-include mk/checks.mk
-include mk/proofs.mk
-include mk/release.mk
-include mk/bench.mk
-include mk/layout_eco.mk
-include mk/hold_eco.mk
