# Top level with the lanes and the generator as hardened partitions
export MACRO_NAMES = fakeram_256x64
export SYNTH_BLACKBOXES = mcg_lane mcg_normgen
export PARTITION_INSTANCES = u_lane0 u_lane1 u_lane2 u_lane3 u_normgen

# floorplan
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16
export PARTITION_CHANNEL = 8
export LANE_STACK_CHANNEL = 6
export KEEPOUT_SIZE = 30
export FRONT_BAND_MIN = 24
export SRAM_CHANNEL = 10
export FRONT_BAND_INSTANCES = u_front u_seq
export MAX_ROUTING_LAYER = M7

# scan chains through the partitions, round the die from the south-west
export SCAN_PARTITION_ORDER = u_lane1 u_lane0 u_normgen u_lane2 u_lane3

# placement
export PLACE_DENSITY = 0.6
