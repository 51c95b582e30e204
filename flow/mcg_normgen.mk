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

# clock tree and timing repair
export CTS_WIRE_LAYER = M5
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Plain fillers only, because decap cells placed after routing can break M1 spacing.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS: the fakerams have no layout, and pins (datatype 251) are drawn as metal too
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
export GDS_PIN_DATATYPE = 251

# partition views for the top, from the routed level
export VIEW_SOURCE = routed
