Two-pipe derivative: first full pass
====================================

The derivative builds the release RTL with ``FMA_PIPES = 2`` (the define
``MCG_FMA_PIPES=2``, commit ``065d281``; no RTL has changed since). Its
lane and top were laid out with the flow of ``720eafb`` in folders of their
own (``build/mcg_lane_p2``, ``build/mcg_top_p2``), on the 1.x generator's
layout, and each level was judged by the sign-off command with
``signoff run signoff/NAME.toml -j 4 --record``, one at a time, the lane
first. The 1.x build folders, sign-off folders and record rows were not
touched.

Sizing at two pipes
-------------------

=====================  ===========  ===========  ============
Synthesised cells      Two pipes    One pipe     Difference
=====================  ===========  ===========  ============
``mcg_lane``           59,307       50,852       +8,455
``mcg_normgen``        28,671       28,671       0
``mcg_top`` (own)      21,299       21,284       +15
Placed total           287,198      253,363      +33,835
=====================  ===========  ===========  ============

The second pipe adds its own stage registers (1,094 flip-flops), 160 more
pack and worst-of registers beside the path-state arrays, 24 in the
control, and about 7,200 combinational cells, most of them the second
pipe's two FP32 fused multiply-adds (its step and update units) and the
operand multiplexers in front of them. The top differs only in the
constant pipe field of its CONFIG register. Nothing was padded or left
out. The lane stays under
the size check's 72,000 cells (1.5 times the planned 48,000).

Placement
---------

The lane placed at 55.2% utilisation with +24.1 ps of setup slack at SS
(scan flops, clock gates, 5% OCV and 40 ps setup uncertainty in), the top
at 80.6% with +58.6 ps. The register channel between the path-state arrays
is full in the lane's placed picture (``mcg_lane_p2_placed.png``) but not
congested: the first global routes overflowed 793 tracks on 715 gcell
edges (1,101 on 699 in the 1.x lane), the router's repair left none, and
the tightest gcell reached 80% of what detailed routing can fill. No long
path needed an RTL change.

Sign-off
--------

===================================  ===============  ==================  ===============
Figure (first pass)                  ``mcg_lane_p2``  ``mcg_normgen_p2``  ``mcg_top_p2``
===================================  ===============  ==================  ===============
verdict                              FAIL (mutants)   FAIL (frozen)       FAIL (levels)
setup, func, SS / FF (ps)            +44.8 / +252.1   +62.4 / +269.5      +60.4 / +356.8
hold, func, SS / FF (ps)             +29.1 / +9.9     +29.4 / +10.8       +35.7 / +12.8
setup, shift, SS (ps)                +3,602           +3,610              +5,446
clock latency / skew at SS (ps)      234.4 / 19.6     182.9 / 24.1        407.0 / 30.2
placed cells / utilisation           65,290 / 55.9%   31,694 / 56.6%      27,387 / 80.8%
power (mW)                           32.54            21.99               190.48 in all
static IR drop, worst rail           0.41%            0.41%               1.16%
router violations                    0                0                   0
signal wire length (um)              329,882          183,526             373,651
===================================  ===============  ==================  ===============

The lane's one failing check is ``mutants``: its own bench caught 25 of 30
mutants at two pipes (83.3%, bar 85%). Two survivors sit in the second
pipe's FMA. Applied to ``mcg_fp32_fma.sv``, both fail the FMA unit bench of
``make check-units`` (``tests/units/arith/run.py fma --rtl``, 112 and
206,824 wrong results of 240,023), which the sign-off does not count. Of the
other three, the index term of the under-gate enable for underlying 6 is
redundant (``word_under`` stays 0 until ``word_index`` reaches 10), the
reset term of a payoff slot's clock gate only clocks the slot in reset, and
the score array's chip enable only saves power. ``signoff/pending`` lists
them.

The generator's run fails only ``frozen``: the command refuses a start that
is the final layout itself, and the derivative's generator is exactly the
1.x layout. ``make signoff-p2`` now checks the generator DEF against the
SHA-256 of release 1.1 before it signs it off, which stands in. The
generator draws 21.99 mW on the two-pipe workload against 17.64 mW in 1.x.

The top passed every check but ``levels``, which reads the two partition
runs and finds them failed. The top's slack is timed on the partitions'
routed views, and shift hold at FF is its least margin (+8.4 ps). On the
new mesh (M8 and M9 straps every 5.2 um) its static drop is 1.16% at
190.48 mW in all, against 1.79% at 170.07 mW on the 1.x mesh, so the top's
2.0% share has room:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2170 s
           note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  levels       0 of 2 items passed, 0 s

The goals are the locked ones: ``bench_fma_pipes`` is 2 and the workload's
window gives 2.0 steps per cycle, 1.0 per pipe. The whole run took
2 h 1 min at 12.5 GB peak, the lane's 55 min and the generator's 39 min.

Own checks
----------

``make signoff-checks VARIANT=p2`` runs these on the derivative's sign-off
folders. They were run one by one on the same build, as the sign-off runs
finished:

====================  =======  ==========================================================
Check                 Verdict  Figures
====================  =======  ==========================================================
scan-shift            PASS     4 chains at every level, 15,969 to 15,975 flops a chain at
                               the top through ``u_lane1``, ``u_lane0``, ``u_normgen``,
                               ``u_lane2`` and ``u_lane3``
reset-xcheck          PASS     four-state reset check at two pipes
axi-gap               PASS     the plan's list of core registers that the AXI side samples
count-cycles          PASS     5 cycles from every lane to every bank, 14 in the loop
boundary-cycles       FAIL     2.93% lost on back-to-back jobs, over 1% (see below)
flat-timing           PASS     setup / hold: func SS +44.8 / +29.1 ps, func FF
                               +349.4 / +9.9 ps, shift SS +5,439.6 / +29.1 ps, shift FF
                               +5,650.4 / +9.9 ps, every net annotated
ir-sum                PASS     VDD 1.571% (top 1.156, generator 0.415), VSS 1.431%
cell-mix              PASS     SLVT 8.06% lane, 12.09% generator, 1.01% top, 7.86% of
                               320,241 cells
clock-report          PASS     registers on ``clk`` 382.0 to 442.6 ps at SS, 226.5 to
                               266.4 ps at FF; flat mean at ``u_lane0`` 413.6 ps
                               against 431.5 ps from the views at SS
port-budgets          FAIL     hold met in every placement, ``u_lane1/scan_in[2]``
                               func setup 54.2 ps over the outside share
floorplan-routes-p2   PASS     ``doc/floorplan_routes_p2.rst``, longest update stage
                               210.4 um with 848 ps of slack
====================  =======  ==========================================================

The port budgets on the sign-off's parasitics meet every hold share, the
least outside margin being +7.0 ps at SS and +2.1 ps at FF on
``u_lane1/upd_data[26]``, so the derivative needs no hold ECO. The flow's
own extraction read +4.7 and +0.5 ps there. The one miss is the scan input
``scan_in[2]`` of ``u_lane1``: the top's part of the func path is 804.2 ps
against 750 ps. ``u_lane1`` is the first partition of every chain, the chain
comes in at the south edge with 550 ps of outside delay and meets no top
register, and the split falls on the lane's first scan flop, so the lane's
wire from its pin to that flop counts as outside. At 1.x the same path used
700.5 ps. A port buffer at the derivative lane's scan inputs, or chains that
start at the flop nearest their pin, would move the split to the pin.

Release 1.1 unchanged
---------------------

``make signoff-build`` in a fresh clone of ``e184023`` with an empty build
rebuilt the DEFs of ``mcg_lane``, ``mcg_normgen``, ``mcg_top`` and the ECO
top byte for byte as release 1.1 recorded them (SHA-256 ``6543ed16``,
``c9525e73``, ``e9a2e668`` and ``69678cc6``). The same clone, brought to
``8fd058c``, reran the ECO's start budgets after the port-budget script
changed: they gave the release's pin list unchanged, so the ECO top stayed
the same file. The derivative's runs wrote only to folders and record rows
of their own names, and ``runs/signoff.csv`` gained rows without losing or
changing any.

Job boundaries
--------------

At two pipes a lane's normal buffer holds about one word, because the
generator serves each lane once in four cycles, exactly as fast as the
lane takes words. Every job boundary therefore costs the whole gap: the
lane drains (61 cycles), its status reaches the sequencer (3), the
sequencer claims it (1), the next job's parameters and generator context
load (61) and its first normals arrive (32). ``make boundary-cycles
VARIANT=p2`` measures 154.2 idle cycles a boundary and 2.93% loss on back
to back jobs of 64 paths, 8 underlyings and 4 time steps, over the 1%
allowed. The plan's cure, dispatching the next job once the generator has
sent the last word, needs a lane job port that opens while a job runs,
which the interface and the locked lane testbench forbid. An experimental
change that reopened the port failed every lane bench run, and it still
idled 89 cycles (1.73%), because the generator holds one context per lane.
A second generator context per lane brought the idle cycles to zero in a
second experiment. Neither change is in the repository (design review, D4).

What failed or went unchecked
-----------------------------

* Sign-off verdicts: FAIL at all three levels. The lane misses the
  mutant bar (25 of 30), the generator's frozen check cannot run on a
  layout that is its own start (a ``tool:`` row), and the top's
  ``levels`` check reads those two. The rows in ``signoff/pending`` were
  written after the runs, and no run was repeated with them.
* The job-boundary loss of 2.93% is over 1%, and the plan's cure was not
  built (design review, D2 and D4).
* The setup share of ``u_lane1/scan_in[2]`` is 54.2 ps over.
* ``make signoff-p2`` was not run as one command from a clean checkout.
  Its parts ran in this order on one build: the layouts, the three
  sign-off runs and the own checks.
* Handoff views, extra DRC draws and the equivalence of the placed
  derivative lane were not made for the derivative.
