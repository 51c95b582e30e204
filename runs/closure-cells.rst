Cells that the layout adds
==========================

At the first full pass (``c69ea8a``) the layout added 11,596 cells to each
lane's 50,852, 6,520 to the generator's 28,671 and 9,940 to the top's
21,655, taps and fill aside. Three causes gave most of them: hold buffers on
scan links at FF in every level, and crosstalk buffers over the partitions
at the top. After the changes below the routed levels hold 55,491, 31,694
and 26,178 cells, and the placed total of the die falls from 316,578 to
283,836. Every level still meets setup at SS and hold at SS, TT and FF in
both modes, alone and flat.

The counts come from ``make cells-LEVEL``, which lists every stage
database, charges each routed cell to the stage that first holds it and to
the step that its name, master and loads point to, and fails unless the
classes add up to the routed count. It stops on a stage database or log it
cannot read: it was seen to fail on a missing and on a corrupt
``9_global_route.odb``, on an ``8_cts.log`` cut short, and on a repair
reason it did not know. The "before" column was rebuilt from a clean export
of ``dc82892``, whose flow is that of ``c69ea8a``. Its lane and generator
netlists are the same files as the first pass's, and the top has the same
cell count. The "after" column is commit ``3dbd956``.

============================================  ========  ========  ========  ========  ========  ========
Cells by class                                Lane                Generator           Top
--------------------------------------------  ------------------  ------------------  ------------------
\                                             before    after     before    after     before    after
============================================  ========  ========  ========  ========  ========  ========
synthesized                                   50,852    50,852    28,671    28,671    21,655    21,655
scan stitch: ties off, buffers on scan_out    +3        -3        0         -4        +98       +27
scan enable tree                              +465      +473      +311      +349      +432      +236
clock tree buffers (no clock gate clones)     +598      +598      +346      +346      +204      +201
kept port buffers                             +94       +98       +149      +153      +198      +265
design repair in placement (slew, cap)        +1,535    +1,510    +813      +849      +2,083    +2,101
design repair later (crosstalk, wire length)  +1        +3        0         0         +3,661    +5
tie cells split by repair                     +342      +342      +1        +1        0         0
setup repair, in less out                     +295      +20       +400      +387      -39       +237
hold: scan-in paths                           +7,044    +558      +4,007    +464      +1,998    +94
hold: functional paths                        +311      +169      +146      +149      +794      +974
hold: functional paths into SRAMs             +542      +507      +151      +137      +499      +376
hold: port paths                              +366      +364      +196      +192      +12       +7
routed                                        62,448    55,491    35,191    31,694    31,595    26,178
taps and row ends (aside)                     3,157     3,157     1,779     1,779     7,499     7,499
fill (aside)                                  332,367   346,501   151,910   158,348   747,582   759,789
============================================  ========  ========  ========  ========  ========  ========

============================================  ========  ========  ========  ========  ========  ========
Sign-off timing, ``--only timing`` (ps)       Lane                Generator           Top
--------------------------------------------  ------------------  ------------------  ------------------
\                                             before    after     before    after     before    after
============================================  ========  ========  ========  ========  ========  ========
setup, SS, func                               +80.4     +57.0     +72.5     +62.4     +46.9     +41.2
hold, SS, func and shift                      +25.4     +16.4     +30.1     +29.4     +33.7     +33.3
hold, FF, func and shift                      +8.9      +9.4      +13.0     +10.8     +13.8     +11.4
============================================  ========  ========  ========  ========  ========  ========

Flat timing of all levels (``make flat-timing`` on the sign-off outputs of
``3dbd956``) gives +41.2 ps of setup at SS and +10.8 ps of hold at FF in
the functional mode, and +10.8 ps of hold at FF in shift (before: +46.9 and
+12.0). The worst flat hold path is the lane's own, into the score SRAM's
``ce_in``, at the same slack as in the lane alone.

Crosstalk cures at the top
--------------------------

The top's repair on global routes put 3,837 buffers on 3,639 nets, and
its log names the reasons:

.. code-block:: text

   [INFO RSZ-0037] Found 149 long wires.
   [INFO RSZ-9972] Found 4623 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 3837 buffers in 3639 nets.

No limit or check of ours asks for either. Both are cures of the place and
route tool against what switching neighbours may couple onto resets, block
inputs and wires over hardened blocks. The same repair on the same database
with ``set_signoff_parts -noise_cures 0`` inserted 4 buffers and found
neither reason, so the setting is off now in every stage (see the Tools
page). The lane and the generator route to the same netlists with and
without it, because their repairs found nothing of the kind.

Turned off alone, the cures left the top's sign-off short of hold at FF:

.. code-block:: text

   fail hold/func/FF: -0.006201 ns (at least 0), job_data[118] to u_front.u_port.out_data[118]$_DFFE_PP_/D; 10 of 11273 endpoints miss
   fail hold/func/TT: -0.00039 ns (at least 0), job_data[118] to u_front.u_port.out_data[118]$_DFFE_PP_/D

The cured layout had put two buffers on that input, which hid it. Now the
pin drove 84.5 um of wire to a placement buffer beside the front end. Global
routing priced that wire at 14.4 fF against 8.45 fF extracted, so the flow
read +19.1 ps at the route stage, +5.3 ps on its own extraction and
sign-off -6.2 ps. About 7 ps of the rest comes from the port delay's
reference register, which the flow picks for both corners at once and
which sits later than the FF mean that sign-off uses. An input that meets
only a repair buffer now gets a kept port buffer at its pin, as an input
that meets logic already did. The kept port buffers went from 198 to 265
at the top (94 to 98 in the lane, 149 to 153 in the generator), and the
top's hold at FF came back to +11.8 ps before the margin change below.

Scan-in hold
------------

Before repair, at FF, 957 of the lane's 11,733 scan links missed hold, and
6,175 were under the 15 ps margin. The worst one, identical in the
functional and the shift constraints:

.. code-block:: text

   0.6  132.3 ^ u_ctrl.sqrt_dt[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  28.4  160.6 v u_ctrl.sqrt_dt[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.1  160.7 v u_ctrl.g_under[5].price_q[56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
   1.3  164.8 ^ u_ctrl.g_under[5].price_q[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  172.8   clock uncertainty
  -3.8  169.0   clock reconvergence pessimism
   5.3  174.3   library hold time
        -13.6   slack (VIOLATED)

The two flops hang on leaves behind different clock gates, and their clock
pins see the edge 32.5 ps apart.
Over all links the picture was the same. The stitch after placement orders
by location only, and 6,333 links joined two leaves, with a median skew
of 10.7 ps after reconvergence credit (up to 30.6 ps). These carried every
link under zero. The 5,400 links on one leaf had a median of +17.4 ps and
none under zero. The ``SI`` pin's own hold is 5 to 7 ps at FF, about that
of ``D``, so it is not the cause. Delay cells are not a lever either:
the repair already uses the kit's ``HB1xp67`` to ``HB4xp67`` (5,167,
2,236, 687 and 173 of the lane's hold cells), because the place and route
stages apply no dont-use list, and it mostly puts one cell on a link rather
than a string.

Two fixes followed. The clock tree stage now puts each chain in
clock-leaf order (Scan document, Insertion), which leaves 601 links
between leaves in the lane, 473 in the generator and 181 among the top's
own flops. With the 15 ps margin the lane's scan-in hold cells fell to
2,291, and its links under the margin to 1,828. Of these, 1,340 were links
on one leaf, which meet hold by 17 ps at the median and by 13.5 ps or more
in 99% of cases. The margin itself was then the cause. On the lane's
sign-off parasitics, 99% of the links without a hold cell lost at most
3.3 ps against the estimate at the clock tree, while port paths lost
6.4 ps (15 ps at the repair, 8.6 ps at sign-off). The margin is now 12 ps,
derived in the Plan (Clocks and modes), and the scan-in cells fell to 558,
464 and 94.

================================  ==========  ==========  ==========
Lane scan links at FF, at CTS     before      leaf order  margin 12
================================  ==========  ==========  ==========
links between leaves              6,333       601         601
links under 0 ps                  957         79          79
links under the margin            6,175       1,828       431
scan-in hold cells, routed        7,044       2,291       558
================================  ==========  ==========  ==========

The scan shift check passes on the routed netlists of all three levels
(``make scan-shift``), with the chain lengths unchanged and the polarities
as the Scan document gives them, and ``make check-LEVEL`` passes at every
level.

Other classes
-------------

Design repair in placement (1,510 in the lane after the changes) comes
from the placer's timing-driven repair, which keeps its buffers. Taking its
1,110 plain buffers out of the lane's placed database and running the
repair again found 268 slew and 85 capacitance violations on high-fanout
nets (180 and 70 in the generator, 346 and 164 at the top). The scan
enable tree is part of the same repair, since the flow frees ``scan_en``.
The tie cells in the lane (342) come from the stitch's repair, which splits
tie cells that drive too many pins. Setup repair adds and removes about a
thousand cells in each partition, and its net effect is small.

Hold into the SRAMs (507 in the lane) and at the lane's ports (364) did not
change, and neither is a scan effect. At the top the functional hold cells
rose from 794 to 974. Most were added on global routes, on the landing
registers of the lanes' updates and the generator's normals
(``u_xbar.g_land``, ``nrm_land_data``), whose long wires change between the
placement estimate and global routing.

Setup at SS fell in the lane (from +80.4 to +57.0 ps) and the generator.
The lane's worst path is the same score SRAM read as before, which the
final repair left with a few adders in LVT where the first pass had SLVT
(SLVT share 6.8% against 5.5%). It is slack given back for area and power,
not a slower structure, and it was not pursued.

Open and unchecked
------------------

Only the sign-off command's timing group ran on these layouts, with flat
timing, the scan shift and the floorplan check. DRC, LVS, equivalence, the
gate-level simulations and the power and IR checks were not run on them.
The flow's ``make final-mcg_top`` does not build the partitions' views
first, so ``make views-mcg_lane views-mcg_normgen`` came first by hand.
The reference register of the port delays, which the flow picks for both
corners at once, still makes the flow read port hold at FF about 7 ps
better than sign-off. The kept input buffers and the margin cover it, but
the flow does not see it.
