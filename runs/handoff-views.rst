Hand-off views against their levels
===================================

We checked every hand-off view of the three levels against the routed level
that it stands for, on the signed-off layouts of commit ``f0a1301`` (the
closure build, with its sign-off outputs). The databases, DEFs, netlists and
parasitics were copied from that build into a scratch build, and the views
and checks were made there with the scripts of commit ``7f6f641``. The
first pass of this record, on the layouts of ``c69ea8a``, found the timing
views up to 185 ps away from their levels. The causes and fixes come first
below, then what is still off.

=======================================  =========================================  ==========
Check                                    What it compares                           Result
=======================================  =========================================  ==========
``make handoff-manifest``                nine views in each hand-off folder,        PASS
                                         listed and summed in ``SHA256SUMS``
``make abstract-check``                  LEF against ``final.def``                  PASS
``make netlist-check``                   ``LEVEL.v`` against a netlist written      PASS
                                         afresh from ``10_final.odb``
``make view-timing``                     each Liberty view against a timing         FAIL, at SS only,
                                         session of its level, SS, TT and FF        by 2.3 ps at most
``make views-against-flat``              the top's sign-off on the partitions'      FAIL, by 0.6 ps
                                         views against flat timing
``make check-handoff-scripts``           each check on its bad inputs               PASS
=======================================  =========================================  ==========

Timing views
------------

Each session reads the level as its sign-off did (the sign-off's netlist and
its parasitics of the corner, the corner's LVT and SLVT cells, and at the top
the partitions' views of the corner that the top's sign-off read), with
``views.sdc``, the functional constraints that the views are written from.
Like the views, it frees ``scan_en``. It then measures every arc in the
view's own terms. Setup is the late data delay from the pin to the register,
plus the setup time, less the early clock latency. Hold is the late latency
plus the hold time less the early data delay. Both keep this level's
derates and leave out the uncertainty, which the placing level adds. Clock
to output is the arrival at the pin without derates, since the placing
level derates a view's arcs as those of a cell. Each arc is compared at
input slews of 0 and 40 ps, both index points of the tables, with the SDC's
10 fF on every output.

The hand-off Liberty views are now written by ``make handoff-LEVEL`` once
the level is signed off, one session a corner, on the sign-off's parasitics
of that corner (``flow/handoff_timing_view.tcl``). The flow's own views,
which the top is placed and signed off with, are left as they were. The
table gives the worst difference (view less level) of each kind, over 1,844
arcs in the lane, 1,836 in the generator and 2,528 at the top. A positive
difference on a setup or hold arc is pessimistic at the placing level.

===========  ======  ================================  ==================  =========
Level        Corner  Setup and hold (ps)               Clock to output     Over 5 ps
===========  ======  ================================  ==================  =========
mcg_lane     SS      +7.3 ``job_last`` setup, -0.2     +0.3, -0.5          4
mcg_lane     TT      +3.7, -0.1                        +0.5, -0.2          0
mcg_lane     FF      +2.4, -0.1                        +0.2, -0.3          0
mcg_normgen  SS      +5.3 ``cfg_valid`` setup, -0.1    +0.3, -0.4          2
mcg_normgen  TT      +3.0, -0.0                        +0.5, -0.3          0
mcg_normgen  FF      +2.2, -0.1                        +0.2, -0.2          0
mcg_top      SS      +5.0 ``s_axi_bready`` setup,      +0.7, -0.9          2
                     -0.3
mcg_top      TT      +2.6, -0.2                        +0.8, -0.5          0
mcg_top      FF      +2.0, -0.1                        +0.7, -0.3          0
===========  ======  ================================  ==================  =========

Every hold arc and every clock-to-output arc is within 0.9 ps of its level,
and so is every arc that would be optimistic at the placing level. The eight
comparisons over 5 ps are four setup arcs at SS, at both slews, and all
pessimistic. The partitions'
clock tree arcs agree within 0.1 ps. The same check of the flow's views,
as the first pass read them, and with the two fixes of the check alone:

===========  ======  ====================  ====================  ====================
Level        Corner  Flow's views, first   Flow's views, pin     Hand-off views
                     reading (ps, over 5)  counted (ps, over 5)  (ps, over 5)
===========  ======  ====================  ====================  ====================
mcg_lane     SS      -66.6, 67             +12.6, 19             +7.3, 4
mcg_lane     FF      -56.1, 50             +9.2, 2               +2.4, 0
mcg_normgen  SS      -53.1, 80             +9.6, 36              +5.3, 2
mcg_normgen  FF      -44.5, 48             -8.9, 16              +2.2, 0
mcg_top      SS      -85.2, 1,318          +17.1, 717            +5.0, 2
mcg_top      FF      -71.4, 812            +10.1, 340            +2.0, 0
===========  ======  ====================  ====================  ====================

The top had no flow views in the closure build, so its column was written
the flow's way (``flow/routed_timing_view.tcl``) for this table.

What was wrong
--------------

1. **The check read the output tables at the wrong load.** Each output pin of
   a view carries the load of the level's own wire to the pin as its
   capacitance (20.76 fF on the lane's ``scan_out[0]`` at SS), and the load
   axis of its tables starts there. The placing level's timer adds that
   capacitance to the net that the pin drives. At the top, with the sign-off's
   parasitics, ``u_lane0/scan_out[0]`` sees a pi model of C2 = 22.23 fF and
   C1 = 9.86 fF, 31.6 fF in all. The check read the tables at the SDC's
   10 fF alone, below the axis, and so found the outputs 44 to 85 ps early.
   It now reads them at 10 fF plus the pin's capacitance. The views never
   left out the last wire: ``scan_out[0]`` arrives at 377.47 ps (late, rise,
   SS, no clock slew) at the level, and the flow's view gives 374.72 ps at
   30.76 fF. In the hand-off view the lane's worst output, ``scan_out[1]``,
   is 0.36 ps early.
2. **The flow's extraction is not the sign-off's.** The sign-off sets a
   resistance on every cut layer (17.2 ohm on V1 to V3 down to 6.3 ohm on
   V8 and V9) before it extracts, and the flow does not. On the flow's
   parasitics the top's input arcs were 17.1 ps pessimistic (``job_data[39]``
   setup) and 14.2 ps optimistic (``job_data[89]`` hold) at SS, and its
   outputs up to 15 ps apart. Written on the sign-off's parasitics, those
   two arcs agree within 0.14 ps.
3. **The router's timer took a gate's inputs on one net as switching
   together**, and added a delay for it, which the sign-off's timer does not.
   The lane's ``upd_ready`` reaches ``out_data[67]`` through an ``INVx3``
   that drives two inputs of one ``OA331x1``, and that stage took 51.85 ps
   there against 41.07 ps in the sign-off's timer, from an added 10.29 ps
   ("Inputs that switch together" in its delay report). The hand-off views
   are written with that setting off, in a stage wrapper of their own
   (``tools/handoff_stage.tcl``), so the stamped stage wrapper and every
   layout stay as they are. On the sign-off's parasitics ``upd_ready``
   setup went from +9.7 to +0.1 ps, and the top's ``res_ready`` from +7.5 to
   under 5 ps.
4. **The check's timer kept the AXI clock's latency from its first search.**
   After ``set_input_transition`` it updated the arrivals on ``clk`` but
   not the source latency of ``axi_clk``, the clock generated at the AXI
   clock gate. ``s_axi_wready`` then arrived at 655.38 ps with 0 and with
   40 ps on the clock port, and at 666.89 ps once the arrivals were searched
   afresh, which is what the view has (+11.5 ps). The check now searches
   every arrival afresh at each slew. This accounted for 428 of the top's
   438 arcs over 5 ps at SS, all of them on the AXI side and at 40 ps.

The 185 ps of the first pass on ``s_axi_wready`` (late) came from the layout
of ``c69ea8a``, in which a buffer on the net of the output ``s_axi_awready``
drove ``s_axi_wready``, so that one output pin's net fed the other. The
timing model gave that arc 853.8 ps against 679.4 ps in the check's timer
(675.9 ps in the router's), while every other AXI output was within 6 ps.
In the closure layout a port buffer drives ``s_axi_awready`` and the other
buffer hangs on an inside net, and the two arcs agree within 0.7 ps in the
hand-off views and 1.7 ps in the flow's. We did
not find what the model writer does with such a net. The check stops it if
it comes back.

What is still off
-----------------

Four setup arcs at SS, each at both slews, are 5.0 to 7.3 ps pessimistic:
``job_last`` and ``job_valid`` (fall) in the lane, ``cfg_valid`` (fall) in
the generator and ``s_axi_bready`` (fall) at the top. The wires and the timer are not
the cause. The router's own timer, in a session on the same parasitics and
constraints, gives ``job_last`` (fall, 40 ps) -60.56 ps to ``word_last``,
as the sign-off's timer gives -60.62 ps, while the view written in that
session says -53.34 ps. The difference lies in the model writer, which gives the
lane's ``job_valid``, ``job_last`` and ``job_data[0]`` 3.4 to 7.3 ps of it. It is pessimistic
at the placing level and costs it that much setup margin on these pins,
which have 290 ps of slack there. Going below it would take a view
written by another tool, or the arcs patched after writing, and we did
neither.

``make views-against-flat`` fails on the closure layouts by 0.6 ps over its
5 ps. Flat timing reads hold at the top's ``u_front.u_port.out_data[74]``
5.4 ps below the top's sign-off (func SS, 28.3 against 33.7 ps worst), and
setup at ``u_axi.read_addr[1]`` SI 5.6 ps below it (func FF). Both
endpoints lie in the top itself, not across a partition's edge, and so do
not involve the views. We did not look further. The flat slack is still
28.3 ps of hold and 1,026 ps of setup there.

Run and commands
----------------

The views and checks of a signed-off build ``S`` are made in a scratch
build ``B`` of copies, so that nothing is written into ``S``. In a checkout
of this commit, with ``S`` and ``B`` set:

.. code-block:: sh

   for l in mcg_lane mcg_normgen mcg_top; do
     mkdir -p $B/$l $B/signoff/$l $B/checks
     cp $S/$l/10_final.odb $S/$l/final.def $S/$l/final.gds $S/$l/final.v $S/$l/final.spef $B/$l/
     cp -r $S/signoff/$l/parasitics $S/signoff/$l/layout $S/signoff/$l/timing $S/signoff/$l/report.json $B/signoff/$l/
   done
   for l in mcg_lane mcg_normgen; do cp $S/$l/$l.lef $S/$l/${l}_SS.lib $S/$l/${l}_TT.lib $S/$l/${l}_FF.lib $B/$l/; done
   cp -r $S/checks/flat $B/checks/
   for l in mcg_lane mcg_normgen mcg_top; do
     make BUILD=$B LEVEL=$l $B/$l/views.sdc
     test -s $B/$l/$l.lef || make BUILD=$B LEVEL=$l --eval='abstract: ; $(call run_pnr,flow/routed_abstract.tcl,11_abstract)' abstract
     make BUILD=$B LEVEL=$l -o $B/$l/final.gds -o $B/$l/final.v -o $B/$l/final.spef -o $B/$l/$l.lef handoff
   done
   make -k BUILD=$B handoff-checks

The ``-o`` options keep make from redoing the layout, since the scratch
build has no stage stamps. In a build made by ``make signoff`` from this
commit, ``make handoff-LEVEL`` and ``make handoff-checks`` do the same
without copies. Each hand-off view is refused unless the sign-off's
``report.json`` lists the level's ``final.def`` with its present SHA-256.
The nine views took 35 s in all, and ``make handoff-checks`` 15.7 minutes
at four threads, nearly all of it in the nine timing sessions (about 2.7
minutes a corner for the lane, 1.6 for the generator and 1.3 for the top).
The commands above, run once more from the closure build into a fresh
scratch build, took 15.1 minutes, copies included, and gave the same views
byte for byte (but for the tool's header line) and the same results.

Tolerance
---------

A view may differ from its level by 5 ps on any arc. When both sides are
right, little separates them: the hold and clock-to-output arcs above agree
within 0.9 ps. The top's margin for a view error is its hold uncertainty of
8 ps, since sign-off accepts any hold slack from zero, and the first full
pass already showed 3.6 ps between the top's hold on the views and flat,
which leaves 5 ps of the 8 ps for a view's own error.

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
* The top placed on the hand-off views of the partitions. Its layout and
  sign-off use the flow's views, and a release sign-off of these layouts is
  running on them.
