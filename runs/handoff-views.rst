Hand-off views against their levels
===================================

Draft. We checked every hand-off view of the three levels against the routed
level that it stands for. The layouts are those of the first full pass
(commit ``c69ea8a``). They were rebuilt here from commit ``dc82892``, whose
flow, RTL and constraints are the same, and came out bit for bit as signed
off: the top's ``final.def`` has the SHA-256 ``3af6e6b6...`` and its
synthesized netlist ``be081366...`` that the top's sign-off report records,
and the partitions' LEF and Liberty views match the hashes that the top's
sign-off read. The sign-off outputs (netlists, parasitics, timing facts,
``report.json``) are those of the runs of the first full pass. The checks
are those of commit ``4664431`` (``scripts/handoff.mk``).

=======================================  =========================================  ==========
Check                                    What it compares                           Result
=======================================  =========================================  ==========
``make handoff-manifest``                nine views in each hand-off folder,        PASS
                                         listed and summed in ``SHA256SUMS``
``make abstract-check``                  LEF against ``final.def``                  PASS
``make netlist-check``                   ``LEVEL.v`` against a netlist written      PASS
                                         afresh from ``10_final.odb``
``make view-timing``                     each Liberty view against a timing         FAIL
                                         session of its level, SS, TT and FF
``make views-against-flat``              the top's sign-off on the partitions'      PASS
                                         views against flat timing
``make check-handoff-scripts``           each check on its bad inputs               PASS
=======================================  =========================================  ==========

The views cannot be called true of their levels yet. The abstracts and
netlists are exact, but the timing views miss the wire from the last cell to
each output pin, and the views' input arcs rest on the flow's extraction,
which at the top lies up to 25 ps from the sign-off's.

Hand-off target
---------------

``make handoff-LEVEL`` builds all nine views for every level, the top's own
LEF and Liberty included (``VIEW_SOURCE = routed`` in the top's settings), and
every view is listed in the manifest with a sum that checks. Two things were
seen on the way:

* The GDS merge writes the time into the GDS header and every cell, so the
  GDS and its sum change at every rebuild (1,398 bytes of the lane's 94 MB
  differ between two merges of the same DEF, all of them dates).
* The top's synthesis stamp hashes ``flow/mcg_top.mk``, so adding
  ``VIEW_SOURCE`` there re-synthesizes the top. The rebuild gave the same
  netlist and layout, so nothing was lost but the time.

Abstracts and netlists
----------------------

Each LEF matches its DEF in size, in every pin's name, direction, use and
layer, and in every pin shape to one grid step (0.001 um). Every routing
layer that the level wires on is blocked over the whole outline and no other,
so the partitions leave M7 free for the top:

.. code-block:: text

   mcg_lane: 189.216 x 131.49 um, 233 pins, 279 pin shapes, blocked M1 M2 M3 M4 M5 M6, routed on M1 M2 M3 M4 M5 M6
   mcg_normgen: 96.174 x 118.53 um, 232 pins, 274 pin shapes, blocked M1 M2 M3 M4 M5 M6, routed on M1 M2 M3 M4 M5 M6
   mcg_top: 496.206 x 308.07 um, 319 pins, 415 pin shapes, blocked M1 M2 M3 M4 M5 M6 M7 M8 M9, routed on M1 M2 M3 M4 M5 M6 M7 M8 M9

Note that the blockages also cover the pins, as the router's abstract draws
them. The top routed to its partitions' pins without a violation all the
same.

The netlist written from each routed database in a fresh session has the
same instances, cells and nets, terminal by terminal, as the handed-off one
(397,975 instances on 67,557 nets in the lane, 188,882 on 39,108 in the
generator, 786,689 on 33,245 at the top, fill and tap cells included). The
files differ only in the tool's header line.

Timing views
------------

Each session reads the level as its sign-off did (the sign-off's netlist and
its parasitics of the corner, the corner's LVT and SLVT cells, and at the top
the partitions' views of the corner), with ``views.sdc``, the functional
constraints that the views were written from. Like the views, it frees
``scan_en``. It then measures every arc in the view's own terms. Setup is
the late data delay from the pin to the register, plus the setup time, less
the early clock latency. Hold is the late latency plus the hold time less the
early data delay. Both keep this level's derates and leave out the
uncertainty, which the placing level adds. Clock to output is the arrival at
the pin without derates, since the placing level derates a view's arcs as
those of a cell. Each arc is compared at input slews of 0 and 40 ps, both
index points of the tables, and at the SDC's 10 fF load. We traced the
first cases by hand in the router's own timer, and each view value there
equalled the router's figure to 0.1 ps (``upd_ready`` setup 63.10 ps,
``tbl_data[51]`` hold 110.33 ps), so the views hold what the router's timer
sees on the flow's own extraction.

The table gives the worst difference (view less level) of each kind of arc,
on the sign-off's parasitics. A positive difference on a setup or hold arc
is pessimistic at the placing level and a negative one optimistic. A negative
difference on a clock-to-output arc is optimistic there for setup and
pessimistic for hold.

===========  ======  =====  =========================================  =======================  =========
Level        Corner  Arcs   Setup and hold (ps)                        Clock to output (ps)     Over 5 ps
===========  ======  =====  =========================================  =======================  =========
mcg_lane     SS      1,844  +12.6 ``upd_ready``, -5.0 ``scan_in[3]``   -66.6 ``scan_out[0]``    67
mcg_lane     TT      1,844  +10.6, -3.7                                -59.6                    54
mcg_lane     FF      1,844  +9.2, -3.0                                 -56.1                    50
mcg_normgen  SS      1,836  +9.6 ``cfg_valid``, +8.1 ``tbl_data[51]``  -53.1 ``scan_out[1]``    80
mcg_normgen  TT      1,836  -9.0, +7.9 ``tbl_data[51]``                -47.0                    64
mcg_normgen  FF      1,836  -8.9, +7.9                                 -44.5                    48
mcg_top      SS      2,528  +27.4, -24.7 ``job_data[25]``              +184.3 ``s_axi_wready``  1,729
mcg_top      TT      2,528  +18.6, -17.3                               +114.4                   1,567
mcg_top      FF      2,528  +13.6, -12.9                               +79.9                    1,471
===========  ======  =====  =========================================  =======================  =========

The clock tree arcs of the partitions agree within 2.2 ps (lane) and 1.0 ps
(generator) at every corner. To split the differences by cause, the SS
sessions were run once more on the flow's own parasitics
(``build/LEVEL/final.spef``, the ones the views were written from):

===================================  ===================  ===================
Arc (SS)                             Sign-off SPEF (ps)   Flow SPEF (ps)
===================================  ===================  ===================
lane, worst hold                     -5.0                 +1.9
lane, ``upd_ready`` setup            +12.6                +9.6
lane, clock tree                     -2.1                 -0.1
lane, ``scan_out[0]`` late           -66.1                -63.4
generator, ``tbl_data[51]`` hold     +8.1                 -0.1
generator, ``scan_out[1]`` late      -53.1                -55.0
top, ``job_data[25]`` hold           -24.7                +0.7
top, ``s_axi_wready`` late           +184.3               +187.8
===================================  ===================  ===================

Three causes come out of this.

1. The views leave out the wire between the last cell and each output pin.
   The lane's ``nrm_credit`` arrives at its port buffer's output at
   336.74 ps in the router's timer (no derates), and the view gives
   336.65 ps, while the pin sees 351.41 ps after another 14.67 ps of wire.
   The buffer stands at x = 110.3 um and the pin at the east edge,
   x = 189.2 um. The worst case, ``scan_out[0]``, is driven from 171 um
   away through a ``BUFx3`` that sees 31 fF, and the pin's slew is 210 ps.
   The views are then early on every such output (late arc optimistic for
   setup at the top, early arc pessimistic for hold). This is a fault of the
   view, not of the extraction. The fix belongs in the flow: keep the port
   buffers at their pins, as the plan asks of partition ports, or write the
   views from a level whose outputs end at the pin in a cell.
2. The sign-off extraction differs from the flow's. With the flow's SPEF the
   partitions' input arcs agree within 0.4 ps apart from a few setup arcs,
   and the top's ``job_data[25]`` hold moves from -24.7 to +0.7 ps. The
   sign-off sets a resistance for every cut layer before it extracts, which
   the flow's extraction does not, and the top's input paths run long wires
   with hold buffers, where that counts most. Until the views are written on the sign-off's
   parasitics, the top's view is optimistic for hold at its inputs by up to
   25 ps at SS (13 ps at FF).
3. The router's timer and the sign-off's differ on a few setup paths, by up
   to 9.6 ps on the same parasitics (``upd_ready``, through an ``INVx3``
   that drives 25 fF with a 98 ps slew). These views are pessimistic, so
   they cost margin but hide nothing.

Two more at the top are not explained yet. The AXI outputs' late arcs are
80 to 188 ps later than the arrival that both timers find (675.9 ps in the
router's own timer for ``s_axi_wready`` against 852.4 ps in the view, at SS
and no clock slew). The view is then pessimistic. Also, the session's
arrivals on ``axi_clk`` do not move with the clock port's slew
(``s_axi_wready`` arrives at 679.4 ps with 0 and with 40 ps), while the
view's tables do, so the session's timer does not carry the port's slew
through the AXI clock gate. The comparison at 40 ps is therefore not sound
for the top's ``axi_clk`` arcs, which differ by 11 to 17 ps there even on the
flow's SPEF.

Views against flat timing
-------------------------

``make flat-timing`` was run again on the same sign-off outputs and gave the
figures of the first full pass. The top's sign-off on the partitions' views
and the flat sessions differ by at most 3.6 ps on the worst slack, where the
flat worst hold lies inside a partition and so is covered by that
partition's own sign-off:

==========  ======  ==========  =========  ===========  ==============================================
Session     Check   Views (ps)  Flat (ps)  Flat-views   Worst path, views / flat
==========  ======  ==========  =========  ===========  ==============================================
func SS     setup   46.9        46.9       0.0          bank 1 SRAM read to write, both
func SS     hold    33.7        30.1       -3.6         ``u_seq.error_word[15]`` / inside ``u_normgen``
func FF     setup   335.9       337.2      +1.3         ``rst_n`` to ``u_axi.read_valid``, both
func FF     hold    13.8        12.0       -1.8         ``u_front.u_port.spare_data[108]`` / inside
                                                        ``u_lane2``
shift SS    setup   5,349.4     5,356.5    +7.1         ``res_ready`` to ``u_seq.u_result``, both
shift SS    hold    33.7        30.1       -3.6         as func SS
shift FF    setup   5,616.3     5,616.3    0.0          as shift SS
shift FF    hold    13.8        12.0       -1.8         as func FF
==========  ======  ==========  =========  ===========  ==============================================

On the top endpoints that both reports list (5 to 25 a session, the ten worst
of each group and the worst across each partition's edge), flat slack is
never more than 3.8 ps below the views' (hold at ``nrm_land_valid[0]``,
across ``u_normgen``). So at this layout the view faults above hide no
violation: the paths across the partitions' edges have at least 35.3 ps of
hold (FF) and 291.8 ps of setup (func SS) in the flat sessions.

Tolerance
---------

A view may differ from its level by 5 ps on any arc. When both sides are
right, little separates them. The session reproduces the sign-off's slack
(the timer was chosen for that, see the Tools page, section Notes), the tables are read
at their own slew index points, and the load lies between two index points
of near-linear tables. The top's margin for a view error is its hold
uncertainty of 8 ps, since sign-off accepts any hold slack from zero. The
first full pass already showed 3.6 ps between the top's hold on the views and
flat, which leaves 5 ps of the 8 ps uncertainty for a view's own error.

Not checked
-----------

* The GDS against the DEF, and the SPEF and SDC copies beyond their sums. The
  sign-off's ``lvs`` and ``drc`` judge the GDS.
* The views' transition tables, pin capacitances, limits, pulse widths and
  minimum period.
* Loads other than 10 fF and input slews other than 0 and 40 ps.
* The top's clock tree arcs, which reach the partitions' registers through
  their own views' tree arcs, which the session does not add.
* Shift mode on its own. The views and the sessions take the functional
  constraints with ``scan_en`` free, so the shift arcs are in them, but at
  the functional period.
