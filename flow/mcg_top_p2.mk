# Top of the two-pipe derivative: the top's settings, on the two-pipe lanes and the 1.x generator
include flow/mcg_top.mk

export MODULE = mcg_top
export RTL_DEFINES = MCG_FMA_PIPES=2
PARTITION_LEVEL_mcg_lane = mcg_lane_p2

# power grid
# About 300 mA in all against 243 mA, which would take the 1.x mesh to about 2.2%.
# Most of the top's drop is the lateral run in the thin M8 and M9 straps from the
# bumps, so each rail gets a strap every 5.2 um instead of 10 um, at the spacing
# that wide metal needs on those layers (1.0 um).
export TOP_MESH_WIDTH = 1.6
export TOP_MESH_SPACING = 1.0
export TOP_MESH_PITCH = 5.2

# GDS: the two-pipe lanes and the 1.x generator
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(BUILD)/mcg_lane_p2/final.gds $(BUILD)/mcg_normgen/final.gds

# the fabric pins of the derivative's outline, generated from its routed top
FABRIC_PIN_TABLE = doc/fabric_pins_p2.rst
