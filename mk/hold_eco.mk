ifndef HOLD_ECO_RULES
HOLD_ECO_RULES := 1

# Hold ECO from the sign-off command's own timing, for a level whose
# LEVEL_HOLD_TARGET (ps) is set: once the filled layout is written, the
# command's slack step runs on it, every endpoint that any of its sessions reads
# under the target gets delay buffers in front of it (one for each HOLD_ECO_STEP
# ps it lacks) on the routed design, the layout is filled and written again, and
# the slack step runs once more. The stage fails if hold is still under the
# target or a step wrote no report. The router's own repair and sign-off
# disagree by up to 12 ps at some ends (extraction, and the register that a port
# budget counts from), which this reads from sign-off itself.
HOLD_ECO_FILES := flow/hold_eco.tcl scripts/hold/signoff_endpoints.tcl scripts/hold/signoff_session.tcl \
  scripts/hold/endpoint_slacks.tcl scripts/hold/eco_list.py mk/hold_eco.mk
HOLD_ECO_STEP ?= 10
HOLD_ECO_JOBS ?= 4
slice_SIGNOFF := signoff/ppe_slice.toml
tracker_SIGNOFF := signoff/ppe_tracker.toml
top_SIGNOFF := signoff/ppe_top.toml
narrow_SIGNOFF := signoff/ppe_top_narrowed.toml

hold_eco_sessions = ls -d $(1)/timing/*/*/ 2>/dev/null | sed 's:/$$::'

# $(1): level
define hold_eco
d=$($(1)_DIR)/hold_eco; rm -rf $$d && mkdir -p $$d && \
echo "hold ECO of $($(1)_TOP) to $($(1)_HOLD_TARGET) ps" && \
signoff run $($(1)_SIGNOFF) --only slack -j $(HOLD_ECO_JOBS) --out $$d/before > $$d/before.log 2>&1; \
sessions=$$($(call hold_eco_sessions,$$d/before)); \
[ -n "$$sessions" ] || { tail -n 20 $$d/before.log; echo "hold eco: the sign-off slack step wrote no timing sessions"; exit 1; }; \
for s in $$sessions; do \
  tag=$$(echo $$s | sed 's:.*/timing/::; s:/:_:'); \
  HOLD_SIGNOFF=$$s HOLD_OUT=$$d/$$tag.tsv openroad -no_init -exit scripts/hold/signoff_endpoints.tcl > $$d/$$tag.log 2>&1 \
    || { tail -n 20 $$d/$$tag.log; exit 1; }; \
done && \
python3 scripts/hold/eco_list.py --target $($(1)_HOLD_TARGET) --step $(HOLD_ECO_STEP) --out $$d/list.tsv $$d/*.tsv && \
report=$$d/before/report.json; \
if [ -s $$d/list.tsv ]; then \
  $($(1)_ENV) FLOW_HOLD_LIST=$$d/list.tsv $(PNR) flow/hold_eco.tcl $$d/hold_eco.log && grep '^hold eco:' $$d/hold_eco.log && \
  $($(1)_ENV) FLOW_FINAL_FROM=hold_eco $(PNR) flow/final.tcl $($(1)_DIR)/final.log && \
  GDS_DEF=$($(1)_DIR)/final.def GDS_OUT=$($(1)_DIR)/final.gds GDS_BLOCK_LEFS='$($(1)_BLOCK_LEFS)' GDS_BLOCKS='$($(1)_BLOCK_GDS)' \
    klayout -zz -r flow/merge_gds.py > $($(1)_DIR)/gds.log 2>&1 || { tail -n 20 $($(1)_DIR)/gds.log; exit 1; }; \
  tail -n 1 $($(1)_DIR)/gds.log; \
  signoff run $($(1)_SIGNOFF) --only slack -j $(HOLD_ECO_JOBS) --out $$d/after > $$d/after.log 2>&1; \
  report=$$d/after/report.json; \
fi && \
python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; hold = 1000 * figures["hold_slack_ns"]; \
print("hold eco: sign-off hold %+.1f ps, setup %+.1f ps (target %s ps)" % (hold, 1000 * figures["setup_slack_ns"], sys.argv[2])); \
sys.exit(0 if hold >= float(sys.argv[2]) else 1)' $$report $($(1)_HOLD_TARGET) \
  || { echo "hold eco: $($(1)_TOP) is still under its hold target, see $$d"; rm -f $($(1)_DIR)/final.gds; exit 1; }
endef

endif
