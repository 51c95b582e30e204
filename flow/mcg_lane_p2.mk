# Path lane of the two-pipe derivative: the lane's settings, with two FMA pipes
include flow/mcg_lane.mk

export MODULE = mcg_lane
export RTL_DEFINES = MCG_FMA_PIPES=2

# The derivative's scan chains start at flops far from the scan inputs, and the top
# reaches u_lane1's inputs straight from its own ports, so each scan input gets a
# port buffer at the pin.
export PORT_BUFFER_ALWAYS = scan_in*
