First placement of every level
===============  ======  ==========  ===========  =====  ======  ======
Level            Cells   Scan flops  Utilisation  SLVT   WNS ps  TNS ps
===============  ======  ==========  ===========  =====  ======  ======
``mcg_lane``     53,767  11,737      54.6%        7.9%   -16.0   -37
``mcg_normgen``  30,219  6,843       55.4%        20.1%  21.5    0
``mcg_top``      24,326  4,989       80.6%        2.5%   80.9    0
===============  ======  ==========  ===========  =====  ======  ======

Every level is within 5% of the 1.25 ns period (62.5 ps), which is the
target for this stage. The lane's worst path runs from a registered normal
of the score unit into the low half of one of its two-stage multipliers:

::

    Startpoint: u_score.z[2]$_DFF_P_
    Endpoint: u_score.u_mul_p1.low[23]$_DFF_P_
    ... eleven FAx1_ASAP7_75t_L carries in a row ...
      1189.6   data arrival time
       -16.0   slack (VIOLATED)

Synthesis built the low half's final addition as a ripple of full adders.
The miss is small and the score multipliers have a register at each end, so
we leave the RTL as it is and let repair after the clock tree take it; if it
remains, the low half can end on a carry-save pair. The generator's worst
path is inside one Threefry round (``u_rng.state[2][32]`` to
``u_rng.state[3][63]``), and the top's runs from a bank's SRAM read through
its adder to the SRAM write data.

Hold with ideal clocks and no repair is -7.8 ps in the lane, -5.4 ps in the
generator and -5.8 ps at the top, all on input ports with no external hold
delay. Hold repair comes with the clock tree.

The early sign-off checks (``make early``) passed at every level on these
placed DEFs: lock, placement, sdc (20 of 20), constrained (19 of 19) and
exceptions (3 of 3). The floorplan check passed at every level. The lane's
placed netlist was proved equal to its RTL.

Not checked in this run: routing, clock trees, parasitics, hold after
repair, and the shift mode at the top, where the placement stage cannot
time the partitions' tied scan enables.
