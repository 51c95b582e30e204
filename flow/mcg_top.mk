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

# clock tree and timing repair
# The tree builder balances the top's registers against the partitions' own insertion,
# which their routed timing views give as the clock pin's tree path.
export CTS_WIRE_LAYER = M5
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS: the partitions' own layouts go in whole, the fakerams have none
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(BUILD)/mcg_lane/final.gds $(BUILD)/mcg_normgen/final.gds
export GDS_ALLOW_EMPTY = fakeram.*
export GDS_PIN_DATATYPE = 251

# hand-off views from the routed level
export VIEW_SOURCE = routed
