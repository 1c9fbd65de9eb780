ifndef LAYOUT_ECO_RULES
LAYOUT_ECO_RULES := 1

# The tracker's metal-only ECO: the patch is synthesized onto the spare kinds,
# mapped to the nearest spares of the base layers, and routed on the base's
# final database in its metal and via layers alone.
# ECO_MODE=spares routes the patch on spare cells alone; placed makes its logic
# new cells with every base cell kept in place, and its registers spare flops.
ECO_MODE ?= placed
PATCH_DIR := $(BUILD)/tracker$(if $(filter spares,$(ECO_MODE)),_spares)
ECO_PATCH_RTL := eco/stall_count_patch.sv
ECO_PATCH_SDC := eco/stall_count_patch.sdc
ECO_CONNECT := eco/stall_count_connect.tsv
ECO_SPARE_LIBS = $(filter %_RVT_SS_nldm_220123.lib %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz,$(KIT_SLOW_LIBS))
ECO_ENV = FLOW_LEVEL=tracker FLOW_OUT=$(PATCH_DIR) FLOW_TOP=ppe_tracker FLOW_NETLIST=$(tracker_NETLIST) \
  FLOW_SDC=$(tracker_SDC) FLOW_BLOCK_LEFS= FLOW_BLOCK_VIEWS= FLOW_CORNERS='$(tracker_CORNERS)' \
  PATCH_BASE=$(tracker_DIR) PATCH_EDIT=$(PATCH_DIR)/edit.tcl PATCH_MODE=$(ECO_MODE)

$(PATCH_DIR)/map.sig: $(tracker_DIR)/final.gds FORCE
	@$(call sign,$(ECO_PATCH_RTL) $(ECO_PATCH_SDC) $(TOOLS_DIR)eco_synth.tcl scripts/eco/map_patch.py scripts/eco/spare_library.py scripts/eco/assign.py $(tracker_DIR)/final.def,$(SYNTH_THREADS))

$(PATCH_DIR)/patch.v: $(PATCH_DIR)/map.sig
	@echo "synthesis of the ECO patch onto the tracker's spare kinds"
	@rm -rf $(PATCH_DIR)/map
	@ECO_SYNTH='$(ECO_SYNTH)' SYNTH_THREADS=$(SYNTH_THREADS) ECO_TOP=ppe_tracker_stall_patch ECO_FILES=$(ECO_PATCH_RTL) \
	ECO_SDC=$(ECO_PATCH_SDC) python3 scripts/eco/map_patch.py --def $(tracker_DIR)/final.def --libs $(ECO_SPARE_LIBS) \
	  --out $(PATCH_DIR)/map > $(PATCH_DIR)/map.log 2>&1 || { tail -n 20 $(PATCH_DIR)/map.log; exit 1; }
	@cp $(PATCH_DIR)/map/patch.v $@
	@tail -n 1 $(PATCH_DIR)/map.log

$(PATCH_DIR)/edit.tcl: $(PATCH_DIR)/patch.v $(ECO_CONNECT) scripts/eco/assign.py
	@python3 scripts/eco/assign.py --patch $< --def $(tracker_DIR)/final.def --connect $(ECO_CONNECT) \
	  --tcl $@ --report $(PATCH_DIR)/assign.rpt $(if $(filter placed,$(ECO_MODE)),--new-cells)

$(PATCH_DIR)/patch.sig: $(PATCH_DIR)/edit.tcl FORCE
	@$(call sign,$(tracker_DIR)/final.odb $(PATCH_DIR)/edit.tcl flow/patch.tcl flow/patch_edit.tcl $(tracker_SDC_FILES) $(wildcard flow/tracker/*.tcl) $(FLOW_LIB),$(PNR_THREADS) $(tracker_CORNERS) $(ECO_MODE))

$(PATCH_DIR)/final.odb: $(PATCH_DIR)/patch.sig
	@echo "metal-only ECO of ppe_tracker"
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

# the new RTL, synthesized as the base was, which the patched layout is proved against
PATCH_SYNTH_DIR := $(BUILD)/tracker
tracker_PATCHED_RTL = $(addprefix $(BUILD)/eco/src/,$(tracker_RTL))

$(PATCH_SYNTH_DIR)/synth.sig: $(BUILD)/eco/src.stamp FORCE
	@$(call sign,$(tracker_PATCHED_RTL) $(tracker_SDC_FILES) $(TOOLS_DIR)synth.tcl flow/kit.mk tools/tools.mk,ppe_tracker)

$(PATCH_SYNTH_DIR)/synth.v: $(PATCH_SYNTH_DIR)/synth.sig
	@echo "synthesis of ppe_tracker from the patched sources"
	@rm -rf $(PATCH_SYNTH_DIR)/synth
	@SYNTH_TOP=ppe_tracker SYNTH_OUT=$(PATCH_SYNTH_DIR)/synth SYNTH_NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_BLACKBOXES= \
	SYNTH_FILES='$(tracker_PATCHED_RTL)' SYNTH_SDC=$(tracker_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(SYNTH) > $(PATCH_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(PATCH_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(PATCH_SYNTH_DIR)/synth/results.rpt

handoff-tracker: $(PATCH_DIR)/ppe_tracker.lef

# the patched tracker with the patch's cells and nets drawn over it
.PHONY: tracker-eco-picture
tracker-eco-picture: $(PATCH_DIR)/final.gds
	python3 scripts/pictures/eco_overlay.py $(PATCH_DIR)/final.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --width 300 --out $(PATCH_DIR)/eco.png

.PHONY: tracker-eco tracker-eco-abstract tracker-eco-synth
tracker-eco-synth: $(PATCH_SYNTH_DIR)/synth.v
tracker-eco: $(PATCH_DIR)/final.gds
tracker-eco-abstract: $(PATCH_DIR)/ppe_tracker.lef

endif
