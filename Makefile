SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/kit.mk

BUILD ?= build
export FLOW_ROOT := $(CURDIR)
export PNR_THREADS

WRAPPERS := rtl/ppe_sram_64x256.sv rtl/ppe_sram_256x32.sv rtl/ppe_clock_gate.sv rtl/ppe_sync.sv rtl/ppe_reset_sync.sv

slice_TOP := ppe_slice
slice_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_slice*.sv))
slice_BOXES :=
slice_CLOCKS := clk

tracker_TOP := ppe_tracker
tracker_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_tracker*.sv))
tracker_BOXES :=
tracker_CLOCKS := clk reg_clk

top_TOP := ppe_top
top_RTL ?= rtl/ppe_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/ppe_top*.sv)) rtl/ppe_tracker.sv rtl/ppe_slice.sv
top_BOXES := ppe_tracker ppe_slice
top_CLOCKS := clk reg_clk

LEVELS := slice tracker top

level_sdc = $(firstword $(wildcard constraints/$($(1)_TOP).flow.sdc $(BUILD)/$(1)/stand_in.sdc) constraints/$($(1)_TOP).flow.sdc)

# a stage reruns only when the content of its inputs changes: its signature
# file is rewritten, and so made newer, only when the hashes differ.
sign = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/kit.mk tools/tools.mk

.PHONY: FORCE
FORCE:

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := $$(call level_sdc,$(1))
$(1)_NETLIST := $$($(1)_DIR)/synth/$$($(1)_TOP).v
$(1)_ENV = FLOW_LEVEL=$(1) FLOW_OUT=$$($(1)_DIR) FLOW_TOP=$$($(1)_TOP) FLOW_NETLIST=$$($(1)_NETLIST) \
  FLOW_SDC=$$($(1)_SDC) FLOW_BLOCK_LEFS='$$($(1)_BLOCK_LEFS)' FLOW_BLOCK_LIBS='$$($(1)_BLOCK_LIBS)'

$$($(1)_DIR)/synth.sig: $$($(1)_SDC) FORCE
	@$$(call sign,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl flow/kit.mk tools/tools.mk,$$($(1)_TOP) $$($(1)_BOXES))

$$($(1)_NETLIST): $$($(1)_DIR)/synth.sig
	rm -rf $$($(1)_DIR)/synth
	SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$($(1)_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_BLACKBOXES='$$($(1)_BOXES)' \
	SYNTH_FILES='$$($(1)_RTL)' SYNTH_SDC=$$($(1)_SDC) \
	$(SYNTH) > $$($(1)_DIR)/synth.log 2>&1 || { tail -n 30 $$($(1)_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $$($(1)_DIR)/synth/results.rpt

$$($(1)_DIR)/floorplan.sig: $$($(1)_NETLIST) FORCE
	@$$(call sign,$$($(1)_NETLIST) $$($(1)_SDC) flow/floorplan.tcl $$(wildcard flow/$(1)/*.tcl) $(FLOW_LIB) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS),$(PNR_THREADS))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.sig
	$$($(1)_ENV) $(PNR) flow/floorplan.tcl $$($(1)_DIR)/floorplan.log

$$($(1)_DIR)/place.sig: $$($(1)_DIR)/floorplan.odb FORCE
	@$$(call sign,$$($(1)_DIR)/floorplan.odb $$($(1)_SDC) flow/place.tcl $$(wildcard flow/$(1)/*.tcl) $(FLOW_LIB),$(PNR_THREADS))

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.sig
	$$($(1)_ENV) $(PNR) flow/place.tcl $$($(1)_DIR)/place.log
	cat $$($(1)_DIR)/place_summary.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-equiv $(1)-picture
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-place: $$($(1)_DIR)/place.odb

$(1)-picture: $$($(1)_DIR)/place.odb
	PICTURE_DEF=$$($(1)_DIR)/place.def PICTURE_PNG=$$($(1)_DIR)/place.png PICTURE_WIDTH=800 \
	PICTURE_LEFS='$$($(1)_BLOCK_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/pictures/layout.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }

$(1)-equiv: $$($(1)_DIR)/place.odb
	$(EQUIV) $$($(1)_DIR)/equiv $$($(1)_TOP) $$($(1)_DIR)/place.v $$($(1)_DIR)/synth/stages \
	  '$$($(1)_RTL)' '$(KIT_SLOW_LIBS)' '$$($(1)_CLOCKS)'
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

# continuous integration: the slice through placement, then its netlist proved against the RTL
.PHONY: ci-flow
ci-flow: slice-place
	$(MAKE) slice-equiv
