# Normal generator partition
export MACRO_NAMES = fakeram7_128x64
export SYNTH_BLACKBOXES =

# floorplan
# The generator heads the top's centre column between u_lane0 and u_lane2. The column
# holds a row of four 16.72 um banks with three 10 um channels (96.16 um), so that is
# the generator's width, and its height follows from the area.
export CORE_UTILIZATION = 54
export DIE_WIDTH = 96.16
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export PDN_PIN_LAYER = M6

# placement
export PLACE_DENSITY = 0.6
