ifndef LAYOUT_ECO_RULES
LAYOUT_ECO_RULES := 1

# A late change on the tracker's final layout: the patch is synthesized onto the
# spare kinds, mapped to the nearest spares, and routed on the final database.
# ECO_MODE=placed (the default) makes the patch's logic new cells among the
# locked base cells, with its registers on spare flops; ECO_MODE=spares routes it
# on spare cells alone, in the metal and via layers.
ECO_MODE ?= placed
PATCH_DIR := $(BUILD)/tracker_eco$(if $(filter spares,$(ECO_MODE)),_spares)
ECO_SPARE_LIBS = $(filter %_RVT_SS_nldm_220123.lib %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz,$(KIT_SLOW_LIBS))
ECO_ENV = FLOW_LEVEL=tracker FLOW_OUT=$(PATCH_DIR) FLOW_TOP=ppe_tracker FLOW_NETLIST=$(tracker_NETLIST) \
  FLOW_SDC=$(tracker_SDC) FLOW_BLOCK_LEFS= FLOW_BLOCK_VIEWS= FLOW_CORNERS='$(tracker_CORNERS)' \
  PATCH_BASE=$(tracker_DIR) PATCH_EDIT=$(PATCH_DIR)/edit.tcl PATCH_MODE=$(ECO_MODE)

# the change itself, given on the command line
ECO_PATCH_RTL ?=
ECO_PATCH_TOP ?=
ECO_PATCH_SDC ?=
ECO_CONNECT ?=
ECO_RTL ?=

# The inputs are checked in the prerequisites, which are expanded a second time
# only when make reaches the target, so a missing one stops the run before the
# base layout is built.
.SECONDEXPANSION:
eco_need = $(if $(strip $($(1))),,$(error $(1) is not set, it names $(2)))
ECO_PATCH_INPUTS = $$(call eco_need,ECO_PATCH_RTL,the patch module's RTL)$$(call eco_need,ECO_PATCH_TOP,the patch module) \
  $$(call eco_need,ECO_PATCH_SDC,the patch module's SDC)
ECO_CONNECT_INPUT = $$(call eco_need,ECO_CONNECT,the table that connects the patch to the base netlist)
ECO_RTL_INPUT = $$(call eco_need,ECO_RTL,the tracker's RTL with the change)

$(PATCH_DIR)/map.sig: $(ECO_PATCH_INPUTS) $(tracker_DIR)/final.gds FORCE
	@$(call sign,$(ECO_PATCH_RTL) $(ECO_PATCH_SDC) $(TOOLS_DIR)eco_synth.tcl scripts/eco/map_patch.py scripts/eco/spare_library.py scripts/eco/assign.py $(tracker_DIR)/final.def,$(ECO_PATCH_TOP) $(SYNTH_THREADS))

$(PATCH_DIR)/patch.v: $(PATCH_DIR)/map.sig
	@echo "synthesis of the ECO patch onto the tracker's spare kinds"
	@rm -rf $(PATCH_DIR)/map
	@ECO_SYNTH='$(ECO_SYNTH)' SYNTH_THREADS=$(SYNTH_THREADS) ECO_TOP=$(ECO_PATCH_TOP) ECO_FILES='$(ECO_PATCH_RTL)' \
	ECO_SDC=$(ECO_PATCH_SDC) python3 scripts/eco/map_patch.py --def $(tracker_DIR)/final.def --libs $(ECO_SPARE_LIBS) \
	  --out $(PATCH_DIR)/map > $(PATCH_DIR)/map.log 2>&1 || { tail -n 20 $(PATCH_DIR)/map.log; exit 1; }
	@cp $(PATCH_DIR)/map/patch.v $@
	@tail -n 1 $(PATCH_DIR)/map.log

$(PATCH_DIR)/edit.tcl: $(ECO_CONNECT_INPUT) $(PATCH_DIR)/patch.v $(ECO_CONNECT) scripts/eco/assign.py
	@python3 scripts/eco/assign.py --patch $(PATCH_DIR)/patch.v --def $(tracker_DIR)/final.def --connect $(ECO_CONNECT) \
	  --tcl $@ --report $(PATCH_DIR)/assign.rpt $(if $(filter placed,$(ECO_MODE)),--new-cells)

$(PATCH_DIR)/patch.sig: $(PATCH_DIR)/edit.tcl FORCE
	@$(call sign,$(tracker_DIR)/final.odb $(PATCH_DIR)/edit.tcl flow/patch.tcl flow/patch_edit.tcl $(tracker_SDC_FILES) $(wildcard flow/tracker/*.tcl) $(FLOW_LIB),$(PNR_THREADS) $(tracker_CORNERS) $(ECO_MODE))

$(PATCH_DIR)/final.odb: $(PATCH_DIR)/patch.sig
	@echo "ECO of ppe_tracker"
	@start=$$(date +%s); $(ECO_ENV) $(PNR) flow/patch.tcl $(PATCH_DIR)/patch.log; \
	  echo "eco_seconds $$(( $$(date +%s) - start ))" > $(PATCH_DIR)/patch_time.txt
	@grep '^eco:' $(PATCH_DIR)/patch.log
	@cat $(PATCH_DIR)/patch_summary.txt $(PATCH_DIR)/patch_time.txt

$(PATCH_DIR)/final.gds: $(PATCH_DIR)/final.odb
	@GDS_DEF=$(PATCH_DIR)/final.def GDS_OUT=$@ GDS_BLOCK_LEFS= GDS_BLOCKS= \
	  klayout -zz -r flow/merge_gds.py > $(PATCH_DIR)/gds.log 2>&1 || { tail -n 20 $(PATCH_DIR)/gds.log; exit 1; }
	@tail -n 1 $(PATCH_DIR)/gds.log

$(PATCH_DIR)/ppe_tracker.lef $(foreach corner,$(VIEW_CORNERS),$(PATCH_DIR)/ppe_tracker_$(corner).lib $(PATCH_DIR)/ppe_tracker_$(corner).insertion) &: $(PATCH_DIR)/final.gds
	@echo "views of ppe_tracker after the ECO"
	@for corner in $(VIEW_CORNERS); do \
	  $(ECO_ENV) FLOW_VIEW_CORNER=$$corner $(PNR) flow/abstract.tcl $(PATCH_DIR)/abstract_$$corner.log || exit 1; \
	done
	@# the record of what the views were made from, which flat timing matches
	@{ sha256sum $(PATCH_DIR)/final.odb $(PATCH_DIR)/eco.spef $(tracker_SDC_FILES) flow/abstract.tcl $(FLOW_LIB); \
	  echo '$(VIEW_CORNERS)'; } > $(PATCH_DIR)/abstract.sig

# the changed RTL, synthesized as the base was, which the patched layout is proved against
ECO_SYNTH_DIR := $(BUILD)/tracker_eco

$(ECO_SYNTH_DIR)/synth.sig: $(ECO_RTL_INPUT) FORCE
	@$(call sign,$(ECO_RTL) $(tracker_SDC_FILES) $(TOOLS_DIR)synth.tcl flow/kit.mk tools/tools.mk,ppe_tracker)

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.sig
	@echo "synthesis of ppe_tracker from the changed RTL"
	@rm -rf $(ECO_SYNTH_DIR)/synth
	@SYNTH_TOP=ppe_tracker SYNTH_OUT=$(ECO_SYNTH_DIR)/synth SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_BLACKBOXES= \
	SYNTH_FILES='$(ECO_RTL)' SYNTH_SDC=$(tracker_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/synth/results.rpt

# the patched tracker with the patch's cells and nets drawn over it
.PHONY: tracker-patch-picture
tracker-patch-picture: $(ECO_PATCH_INPUTS) $(ECO_CONNECT_INPUT) $(PATCH_DIR)/final.gds
	python3 scripts/pictures/eco_overlay.py $(PATCH_DIR)/final.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --width 300 --out $(PATCH_DIR)/eco.png

.PHONY: tracker-patch tracker-patch-abstract tracker-patch-synth
tracker-patch-synth: $(ECO_RTL_INPUT) $(ECO_SYNTH_DIR)/synth.v
tracker-patch: $(ECO_PATCH_INPUTS) $(ECO_CONNECT_INPUT) $(PATCH_DIR)/final.gds
tracker-patch-abstract: $(ECO_PATCH_INPUTS) $(ECO_CONNECT_INPUT) $(PATCH_DIR)/ppe_tracker.lef

endif
