# Path lane of the two-pipe derivative: the lane's settings, with two FMA pipes
include flow/mcg_lane.mk

export MODULE = mcg_lane
export RTL_DEFINES = MCG_FMA_PIPES=2
