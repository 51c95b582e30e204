# Path lane partition, placed four times at the top
export MACRO_NAMES = fakeram_256x128 fakeram7_64x256
export SYNTH_BLACKBOXES =

# floorplan
# The top wants a die of about 1.6:1 with two lanes stacked on each side, so a lane
# is about 1.45 times as wide as it is tall (0.69 height over width).
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.69
export CORE_MARGIN = 1.08
export SRAM_CHANNEL = 12
export MAX_ROUTING_LAYER = M6
export PDN_PIN_LAYER = M6

# placement
export PLACE_DENSITY = 0.55
