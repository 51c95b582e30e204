# ASAP7 platform: libraries, views and cells common to every level
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# standard cells in LVT and SLVT, the slow corner unless a stage names another
VT_TAGS = LVT SLVT
CORNERS = SS TT FF
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_FILES = $(call corner_libs,SS)
export LIB_FILES_SS = $(call corner_libs,SS)
export LIB_FILES_TT = $(call corner_libs,TT)
export LIB_FILES_FF = $(call corner_libs,FF)

# the SRAM macros have a typical view only, read at every corner
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export LEF_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# DFFHQx4 has no scan twin, the x1p and xp cells crowd pins, and scan flops, latches
# and negative-edge flops have no place in synthesis
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DFFL* DFFASRHQN* DHL* DLL*
export TIE_LO_CELL = TIELOx1_ASAP7_75t_L
export TIE_HI_CELL = TIEHIx1_ASAP7_75t_L
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export PLACE_SITE = asap7sc7p5t
export SYNTH_EFFORT = 2
export SYNTH_LEAK_PRICE = 0.04
export SLVT_SHARE_LIMIT = 0.35

# floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2

# scan
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
