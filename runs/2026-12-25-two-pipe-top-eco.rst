Two-pipe derivative: hold ECO on the top
========================================

The closure runs left one port budget of the derivative open: the top's
outside hold share of ``u_lane1/scan_in[3]`` was short by 2.8 ps at SS and
4.4 ps at FF on the sign-off's parasitics. The lane's scan inputs now have
a port buffer at the pin, so the lane's own hold buffers on those inputs
sit inside it, and the top's hold repair stops once a whole path meets
hold, not at the budget. This record covers the hold ECO of release 1.1,
applied to the derivative's routed top (commit ``a3c078d``), its whole
sign-off run, and the own checks and hand-off checks on the new top. The
lane and generator layouts are those of the closure runs (``f28e9de``),
and no RTL changed.

The ECO
-------

``make eco VARIANT=p2`` takes the derivative's routed top
(``build/mcg_top_p2``) as its start and writes ``build/mcg_top_p2_eco1``,
with the script, margin and self-tests of 1.1 (``eco/README.rst``). The
budget sessions on the flow's own extraction (38 min 34 s, four sessions
side by side) found 39 pins under the margin of 11.5 ps:

.. code-block:: text

   port budgets: u_lane1/scan_in[3] shift SS hold: outside margin short by 3.9 ps
   port budgets: u_lane1/scan_in[3] func FF hold: outside margin short by 3.0 ps
   port budgets: u_lane3/upd_data[26] func SS hold: outside margin short by 1.6 ps
   port budgets: u_lane2/upd_data[4] func SS hold: outside margin short by 0.7 ps

The other 35 were positive but under the margin: 34 update and status bits
of the lanes (30 of them from ``u_lane2``) and ``nrm_valid[2]`` and
``nrm_valid[3]`` of the generator. The ECO added 38 ``BUFx2`` and one
``HB2xp67`` (at ``u_lane1/scan_in[3]``, 2.46 um from the pin), rerouted
their 78 nets and finished in about two minutes:

.. code-block:: text

   ECO: result u_lane1/scan_in[3]: SS -3.9 -> +32.8 ps (hold slack +42.1 -> +79.8, setup +463.9 -> +420.4); FF -3.0 -> +15.3 ps
   ECO: result u_lane3/upd_data[26]: SS -1.6 -> +18.4 ps (...); FF +4.3 -> +14.4 ps
   ECO: worst setup slack at SS: +90.3 -> +90.3 ps

Every fixed pin reached at least +14.4 ps on the flow's extraction. The
frozen check found two neighbouring nets changed by the router: a 0.18 um
M2 and M3 jog of ``net2348`` and one via of ``net3384`` (on
``u_lane2/upd_ready``) moved by 36 nm, for the pin access of delay cells
beside them. The goal on rerouted nets in ``signoff/mcg_top_p2_eco1.toml``
is therefore 80, not 78.

Sign-off
--------

One whole run of ``signoff/mcg_top_p2_eco1.toml`` with ``--record``, at
eight threads, into the top's own folder: 1 h 7 min 17 s.

================================  ==============  ==================
Figure                            closure top     ECO top
================================  ==============  ==================
verdict                           OPEN (levels)   OPEN (levels)
setup, func, SS (ps)              +95.7           +95.7
hold, worst at FF (ps)            +11.5           +13.7
placed cells                      27,762          27,801
power on the workload (mW)        190.85          190.85
static IR drop, VDD / VSS         1.16%           1.16% / 1.02%
frozen: added, moved, rerouted    n/a             39, 0, 80
DRC windows drawn                 333 of 1,664    333 of 1,664, 0 outside stock
================================  ==============  ==================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 435 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail mcg_lane: build/signoff/mcg_lane_p2/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN mcg_top_p2_eco1 (not signed off): 29 passed; open: levels

The least hold at FF moved from the ``scan_in[3]`` path into ``u_lane1``
to a crossbar landing register's scan input (+13.7 ps). The picture
(``mcg_top_p2_routed.png``) is the ECO top's, with no visible change.

Own checks and hand-off
-----------------------

The checks that read the top's run ran again on the ECO top (port budgets
50 min 55 s beside flat timing, IR, cell mix and clock report, 44 min
52 s), as did scan shift and the route tables.

====================  =======  ==================================================
Check                 Verdict  Figures
====================  =======  ==================================================
port-budgets          PASS     least outside hold +14.4 ps at SS
                               (``u_lane2/upd_data[35]``), +13.1 ps at FF
                               (``u_normgen/nrm_valid[1]``), against -2.8 and
                               -4.4 ps at ``u_lane1/scan_in[3]`` before; setup
                               shares unchanged (``u_lane1/scan_in[2]`` 705.8 of
                               750 ps outside)
flat-timing           PASS     func SS setup +49.2 ps, func and shift FF hold
                               +10.0 ps
ir-sum                PASS     VDD 1.57%, VSS 1.43%
cell-mix              PASS     top 27,801 cells, SLVT 4.38%
clock-report          PASS     top registers on ``clk`` 395.8 to 418.0 ps at SS
scan-shift            PASS     4 chains of 15,969 to 15,975 flops through the
                               ECO top
floorplan-routes-p2   PASS     5 cycles from every lane to every bank; one route
                               0.9 um longer (``u_lane2`` to bank 7)
views against flat    PASS
view timing           FAIL     lane PASS; top at SS on the same 4 AXI setup arcs
                               as before, worst ``s_axi_arvalid`` +6.10 ps
                               (listed, ``view-timing-p2``)
manifests             PASS     lane, top, the generator's folder and the release
abstracts, netlists   PASS     lane and top
====================  =======  ==================================================

The row ``port-budgets-p2`` is gone from ``signoff/pending``.
``doc/port_budgets_p2.rst`` and ``doc/integration_figures_p2.rst`` are
regenerated from these runs.

Lane mutants
------------

The lane's mutant bar is still missed (25 of 30 against 26). A third
attempt at the survivors, after the bench run with a time step of -0 and
the longer proofs of the closure runs, proves two of them at module level
with the open formal tools (``tests/proofs``, ``make mutant-proofs``, 22 s).
Mutant 1 gives the same gate enable and all 38 outputs of
``mcg_lane_ctrl`` from the first reset cycle on, by k-induction with the
invariant that ``word_under`` is 0 unless ``word_index`` is 10. Mutant 29,
and the inversions of the other two bits of its entry, give the same result
of ``mcg_fp32_fma`` whenever the product operand is +0, which ``op_a[1]``
of ``mcg_lane_path`` holds in every cycle after the first clock. ``make
check-mutant-proofs`` shows each harness ending in a counterexample on a
change that does show. The sign-off command still counts both as
survivors, since its own proofs stop at their limit, so the lane stays
OPEN and the top's levels check with it.

Generator hand-off
------------------

The GDS merge writes the time of writing into the file, so a fresh clone
could not give release 1.1's generator GDS its manifest sum. ``make
handoff-p2`` now gathers the generator's folder from its 1.x layout with
the derivative's run of it: the three Liberty views came out byte for byte
as 1.1's, as did the LEF, netlist, SPEF and SDC, and the GDS, merged again
at another date, gives 1.1's SHA-256 over every byte but the dates
(``scripts/gds_sum.py``, ``5bab7a19...``), which the manifest check now
accepts in its place.

In this build the generator's stages from the clock tree on ran again on
the way, because ``flow/cts.tcl`` had changed (port buffers of the lane's
scan inputs) since they last ran here. Its DEF came out as 1.1's
(``c9525e73...``), and the derivative's routed top and its ECO, which ran
again after it, gave their signed-off DEFs. The GDS merges of the
generator and the ECO top wrote new dates, so the ECO top's GDS no longer
had the sum that its sign-off read. We put back the signed-off GDS from
its hand-off folder, and the hand-off checks passed on it. A fresh clone
builds each stage once and does not meet this.

Release 1.1
-----------

``eco/eco.mk`` changed, so the 1.x ECO stage ran again in this build. Its
DEF, SPEF and netlist came out byte for byte as before (DEF SHA-256
``69678cc6...``). Its GDS differs, because the GDS merge writes the date
into every cell of the file, the generator's included.

CI
--

``.ci/run`` passed on a fresh clone of ``edf09d5`` with an empty HOME in
17 min 45 s at ``CI_CORES=11``, beside a DRC draw at four threads, with
the mutant proofs and their negative cases among its jobs.

Not run
-------

``make signoff-p2`` in a fresh clone was not run. Of the two extra DRC
draws on the ECO top, seed 2 passed (333 windows, 0 markers outside the
stock classes, 1 h 14 min at four threads) and seed 3 was stopped at about
window 275 of 333 to land this work, so it gave no verdict. The closure
runs' draws of seeds 2 and 3 were on the ECO's start, which differs by the
39 cells and 80 nets above.
