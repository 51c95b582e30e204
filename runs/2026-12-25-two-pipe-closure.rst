Two-pipe derivative: closure runs
=================================

The first pass left the lane open on mutants, the generator open on its
frozen check, the top open on its levels check, one scan input of
``u_lane1`` over its port budget and the job-boundary loss over 1%. This
record covers the fixes, the rebuilt lane and top, and whole sign-off runs
of the three derivative levels with ``--record``, one at a time, on the
layouts of ``f28e9de``: the generator at 22:27 (38 min 56 s, 6.1 GB), the
lane at 23:17 (1 h 1 min 52 s, 7.6 GB) and the top at 00:20 at eight
threads (1 h 19 min 2 s, 13.0 GB, against 2 h 1 min at four threads on the
first pass). The RTL is the freeze of ``065d281``.

Fixes
-----

Generator. The ``[frozen]`` table of ``signoff/mcg_normgen_p2.toml`` was a
mistake of the plan (design review, D1): the frozen check compares a fix or
an ECO with its start, and the derivative's generator is release 1.1's
layout unchanged, so the command rightly refused a start equal to the
layout. The table and its ``tool:`` row are gone. ``make
generator-checksum``, an own check of ``make signoff-p2``, compares the
generator's DEF with the SHA-256 that the 1.1 sign-off passed
(``c9525e73...``); ``make check-signoff-scripts`` shows it rejecting a
changed DEF and a missing one.

Scan inputs of the lane. ``u_lane1`` is the first partition of every
chain, and its chains came in straight from the top's ports with 550 ps of
outside delay. The split of the port budget falls on the lane's first cell,
which was a hold buffer next to the chain's first flop 83 um from the pin,
so the lane's own wire counted outside: 804.2 ps against the 750 ps share.
The derivative lane now puts a port buffer at each scan input
(``PORT_BUFFER_ALWAYS = scan_in*`` in ``flow/mcg_lane_p2.mk``, read by
``flow/cts.tcl``), placed at the pin, so the wire after it is the lane's.
The 1.x settings are unchanged. On the flow's own extraction the outside
part of ``u_lane1/scan_in[2]`` fell to 705.6 ps (func, SS) before sign-off.

Lane mutants. The lane's bench still catches 25 of 30, and the five
survivors are the first pass's. None of them changes a valid output of the
lane, so no further run of the lane bench can catch one while the design
and the draw stay as they are:

* Survivor 29 (``mcg_fp32_fma.sv:280``, a constant bit of ``lead_zeros``
  inverted) and 26 (``s1_zero_sign`` stuck at 0) sit in the second pipe's
  step FMA. At two pipes that pipe computes only the time and rate tangents,
  whose product operand ``mcg_lane_path`` sets to +0. The sum is then the
  addend, whose leading one lies at field bit 74 (51 to 73 for a
  subnormal), so the entry for field bit 1 is never selected. A stuck zero
  sign turns a -0 rate tangent into +0, which reaches the ports only
  through Greek 4 and its Q31.32 conversion, where both give 0. A job with
  a time step of -0 and negative normals, run on the mutant check's own
  lane bench build with and without mutant 26, gave the same updates, and
  a probe of Greek 4 showed the changed sign of zero before conversion.
* Survivors 1, 6 and 17 keep the reasons of the first pass.
* The check's proofs of all five stop undecided at their time limit. A
  trial with ``patience = 4`` (an ``--only mutants`` run, not kept) gave
  the same count.

The row ``mcg_lane_p2:mutants`` in ``signoff/pending`` gives these reasons,
and the lane's run reads OPEN. The top's levels check reads that run, so
the top is OPEN too.

Job boundaries. The probe now also sends jobs of 16 and 64 time steps,
whose rates are reported and not judged. The boundary costs 154.2 idle
cycles at every job length: 2.93%, 0.75% and 0.19% at 4, 16 and 64 time
steps (the Plan, section Two-pipe derivative, gives the table). The cure
stays out of 2.0 (design review, D4).

Sign-off
--------

==================================  ==================  ==================  ==================
Figure                              ``mcg_lane_p2``     ``mcg_normgen_p2``  ``mcg_top_p2``
==================================  ==================  ==================  ==================
verdict, first pass                 FAIL (mutants)      FAIL (frozen)       FAIL (levels)
verdict, closure                    OPEN (mutants)      PASS                OPEN (levels)
setup, func, SS (ps)                +44.8 -> +49.2      +62.4               +60.4 -> +95.7
setup, func, FF (ps)                +252.1 -> +253.7    +269.5              +356.8 -> +351.9
hold, func, SS (ps)                 +29.1 -> +28.9      +29.4               +35.7 -> +36.2
hold, worst at FF (ps)              +9.9 -> +9.2        +10.8               +8.4 -> +11.5
clock latency / skew at SS (ps)     231.8 / 18.2        182.9 / 24.1        406.7 / 21.9
placed cells                        65,290 -> 64,846    31,694              27,387 -> 27,762
utilisation                         55.8%               56.6%               80.8%
power (mW)                          32.57               21.99               190.85 in all
static IR drop, worst rail          0.41%               0.41%               1.16%
router violations                   0                   0                   0
==================================  ==================  ==================  ==================

Every other check passed at every level (``runs/signoff-mcg_*_p2.txt``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3692 s
   SIGNOFF OPEN mcg_lane_p2 (not signed off): 27 passed; open: mutants
   SIGNOFF PASS mcg_normgen_p2: 28 passed
   FAIL  levels       ... build/signoff/mcg_lane_p2/report.json says OPEN
   SIGNOFF OPEN mcg_top_p2 (not signed off): 28 passed; open: levels

What moved. The lane's worst hold at FF is now the path from
``scan_in[0]`` through its new port buffer to the chain's first flop
(+9.2 ps, 0.7 ps under the first pass's worst), which the flow's hold
repair met with its own margin. The lane came out with 444 fewer cells
and 4.4 ps more setup slack; we did not trace which repairs differ. The top was placed
again on the lane's new views: its worst setup path is now a bank SRAM's
read to write data (+95.7 ps), and its least hold is ``scan_in[3]`` into
``u_lane1`` at FF (+11.5 ps). The pictures (``mcg_lane_p2_routed.png``,
``mcg_top_p2_routed.png``) show the same floorplan as the first pass; the
lane's placed picture did not change, since the buffers are added after
the clock tree.

Own checks
----------

``make signoff-checks VARIANT=p2`` ran on the same build, the checks that
read only layouts beside the lane's and top's runs, and the rest after the
top's run, the port budgets beside flat timing. The summary
(``runs/signoff-summary-p2.rst``) reads OPEN: every miss is on the
pending list.

====================  =============  ========================================================
Check                 Verdict        Figures (first pass -> closure)
====================  =============  ========================================================
scan-shift            PASS           4 chains at every level
reset-xcheck          PASS           700 cycles at two pipes
axi-gap               PASS           the plan's list of registers that the AXI side samples
count-cycles          PASS           5 cycles from every lane to every bank, 14 in the loop
floorplan-routes-p2   PASS           ``doc/floorplan_routes_p2.rst`` from the rebuilt top
boundary-cycles       FAIL (listed)  2.93% at 4 time steps (0.75% at 16, 0.19% at 64)
generator-checksum    PASS           ``c9525e73...``, release 1.1's generator DEF
flat-timing           PASS           func SS setup +44.8 -> +49.2 ps, func FF hold
                                     +9.9 -> +10.0 ps, shift FF hold +9.9 -> +10.0 ps
ir-sum                PASS           VDD 1.57%, VSS 1.43%, as before
cell-mix              PASS           SLVT 7.9% -> 7.6% in all (lane 7.4%, top 4.4%)
clock-report          PASS           registers on ``clk`` 387 to 447 ps at SS, 228 to
                                     270 ps at FF
port-budgets          FAIL (listed)  setup of ``u_lane1/scan_in[2]`` 804.2 -> 705.8 ps
                                     outside (met); outside hold of ``u_lane1/scan_in[3]``
                                     short by 2.8 ps at SS and 4.4 ps at FF
====================  =============  ========================================================

The port buffers moved the scan inputs' setup split to the pin as
intended, and every setup share is met. They also moved the lane's hold
buffers on those inputs behind the pin, inside the lane, and the top's hold
repair, which stops once a whole path is met, left its own side of
``u_lane1/scan_in[3]`` short of the outside hold share:

.. code-block:: text

   port budgets: u_lane1/scan_in[3] func SS hold: outside margin short by 2.8 ps
   port budgets: u_lane1/scan_in[3] func FF hold: outside margin short by 4.4 ps
   Least inside hold margin at FF: +9.7 ps (u_normgen/tbl_data[62], func).

Flat timing passes everywhere (worst hold +10.0 ps at FF). The
fix is a hold ECO on the top's side of that pin, as release 1.1 made for
its lanes' update bits; it needs a new top layout and a new sign-off of
the top, and was not made here. ``doc/port_budgets_p2.rst`` gives every
group in every placement.

Hand-off views
--------------

``make handoff-p2`` gathered the views of ``mcg_lane_p2`` and
``mcg_top_p2`` (GDS, LEF, Liberty at SS, TT and FF, each corner in a
session of its own on the sign-off's parasitics, netlist, SPEF and SDC)
into their hand-off folders, and wrote the manifest
``build/handoff_p2/SHA256SUMS``, which names release 1.1's generator views
by their sums. Note that the views were written from layouts whose
sign-off reads OPEN. ``make handoff-checks VARIANT=p2``, check by check:

==========================  =====================================================
Check                       Result
==========================  =====================================================
manifests                   PASS: lane, top, the generator's folder against the
                            1.1 sums, and the release manifest
abstracts                   PASS at the lane and the top
netlists                    PASS at the lane and the top
Liberty against the level   lane PASS (1,844 arcs a corner, worst 0.39 ps); top
                            FAIL at SS only: 4 of 2,528 arcs over 5 ps, all AXI
                            input setup, all pessimistic, worst ``s_axi_arvalid``
                            +6.10 ps (TT worst 3.9 ps, FF 2.8 ps)
views against flat          PASS
==========================  =====================================================

The top's four arcs are listed in ``signoff/pending`` (``view-timing-p2``).
At 1.x the same comparison found the partitions' views up to 7.7 ps
pessimistic and the ECO top's within 5 ps.

More DRC windows
----------------

``make drc-seeds VARIANT=p2`` draws seeds 2 and 3 of the lane and the top;
the generator is 1.x's layout, whose draws passed at 1.0.

================  ============  ============  ============  ================  ========================
Level             Seed 1        Seed 2        Seed 3        Windows in all    Markers outside stock
================  ============  ============  ============  ================  ========================
``mcg_lane_p2``   56 of 280     56 (43)       56 (30)       129 of 280        0
``mcg_top_p2``    333 of 1,664  333 (185)     333 (153)     671 of 1,664       0
================  ============  ============  ============  ================  ========================

Numbers in brackets are the windows that no earlier draw had covered
(``scripts/drc_windows.py``: pass). All markers fell in the stock classes
that the sign-off command sets aside (21,723 to 22,825 in the lane,
313,353 to 318,964 at the top).

Release 1.1 unchanged
---------------------

``flow/cts.tcl`` changed for the derivative's port buffers, so every
level's clock-tree stage reruns. ``make signoff-build`` in a fresh clone
of ``f28e9de`` with an empty build (58 min 13 s, 4.7 GB) rebuilt the DEFs
of ``mcg_lane``, ``mcg_normgen``, ``mcg_top`` and the ECO top byte for
byte as release 1.1 recorded them (SHA-256 ``6543ed16``, ``c9525e73``,
``e9a2e668``, ``69678cc6``). The 1.1 sign-off runs were not repeated.

CI
--

``make check`` now runs each check as a job of its own, each waiting in
``tests/ci_cores`` for the cores it names, so the placements start at once
and no check runs twice. It also proves the derivative lane's placed
netlist equal to its RTL at two pipes (137 s at one thread; without the
define it is refused as not equivalent). ``.ci/run`` in a fresh clone of
``6172bf3`` with an empty HOME and ``CI_CORES=6`` passed in 38 min 35 s,
beside this record's other runs. The same scheme took 36 min 30 s at six
cores on an earlier trial, and CI took 36 min 43 s before the change. The work
is about 12,000 core-seconds, most of it the sign-off command's mutant
(4,900) and early checks (3,000), so six cores cannot reach the 20 minutes
aimed at. The default is now every core of the machine. ``.ci/run`` in a
fresh clone of ``32ac023`` with an empty HOME and ``CI_CORES=11`` (beside
one DRC draw at four threads) passed in 19 min 26 s at 2.0 GB peak for one
process. A run at all 15 cores was not measured.

What failed or went unchecked
-----------------------------

* Sign-off: the lane and the top read OPEN, not PASS. The lane's bench
  catches 25 of 30 mutants, and no test of the lane can catch the five
  survivors while the design and the draw stay as they are. 2.0 is
  therefore not released, and ``make signoff-p2`` was not run as one
  command from a fresh clone.
* The lane's worst hold at FF is +9.2 ps against +9.9 ps on the first
  pass.
* The outside hold share of ``u_lane1/scan_in[3]`` is short by up to
  4.4 ps; the top's hold ECO that would mend it was not made.
* Four setup arcs of the top's SS Liberty view are up to 6.1 ps
  pessimistic.
* The job-boundary loss stays at 2.93% at the workload's job size (open
  in 2.0).
* The DRC draws left 151 of the lane's 280 windows and 993 of the top's
  1,664 unchecked.
