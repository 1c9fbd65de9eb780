PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, by file tag and cell suffix
KIT_VT_FILES := RVT LVT SLVT
KIT_VT_CELLS := R L SL

kit_libs = $(foreach vt,$(KIT_VT_FILES), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_MACROS := fakeram7_64x256 fakeram7_256x32

# the macros' Liberty is in ns and must come after a cell library in ps
export KIT_SLOW_LIBS := $(call kit_libs,SS) $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)
export KIT_TYPICAL_LIBS := $(call kit_libs,TT) $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)
export KIT_FAST_LIBS := $(call kit_libs,FF) $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)
export KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach vt,$(KIT_VT_CELLS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export KIT_MACRO_LEFS := $(foreach m,$(KIT_MACROS),$(KIT_LEF_DIR)/$(m).lef)
export KIT_RC := $(PLATFORM_DIR)/setRC.tcl
export KIT_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
export KIT_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
export KIT_CELL_GDS := $(foreach vt,$(KIT_VT_CELLS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KIT_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# only flops with a scan twin may be mapped (DFFHQN to SDFH), so the Q-output,
# falling-edge, set-reset and latch cells are barred along with the platform's
# fractional drives.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

export KIT_SITE := asap7sc7p5t
export KIT_TAP := TAPCELL_ASAP7_75t_R
