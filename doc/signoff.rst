Sign-off scripts
================

Every level is judged by the sign-off command with its own configuration in
``signoff/``. That run sees one level at a time: the top times the lanes and
the generator through their Liberty views, and each partition takes ideal
supplies at its pins. A few targets of the specification span the levels or
are not measured by the command, and the project's own scripts cover them.
They read the sign-off outputs of every level (``build/signoff/LEVEL/``) and
the flow's routed databases, and never repeat a check that the command
makes.

========================  ====================================================  ======================================
Script                    What it checks                                        Limit
========================  ====================================================  ======================================
``flat_timing.tcl``       setup and hold of all levels timed as one design,     no negative slack, every loaded net
                          at SS and FF in both modes                            annotated, every endpoint constrained
``ir_sum.py``             static IR drop of the top plus the worst partition,   3% per rail
                          per rail
``cell_mix.py``           SLVT share of the placed cells, per level and for     35% of cells
                          the whole design, and the final utilisation
``clock_report.tcl``,     insertion delay and skew at every level and corner,   none, a report
``clock_report.py``       and the whole tree from ``clk`` to a partition
                          register
``port_budgets.tcl``,     timing at every partition pin in flat timing, each    the partitions' port budgets in every
``port_budgets.py``       worst path split into the top's and the partition's   placement and mode, setup at SS, hold
                          part, by port group                                   at SS and FF
``signoff_summary.py``    one table of every level's sign-off figures and of    every level PASS and every own check
                          the own checks, for ``runs/``                         PASS
========================  ====================================================  ======================================

The limits come from the Negombo-MCG requirements (Targets; Verification
and sign-off) and, for the split of the IR drop, from the Plan (Power). The
scan shift simulation (``tests/scan.mk``), the four-state reset check, the
AXI gap-clock check and the cycle counts of the 8-cycle and 16-cycle bounds
are the other own checks, and ``make signoff`` runs all of them, the port
budgets included, so that its summary judges them.

Running them
------------

``make signoff`` starts from whatever ``build/`` holds, so from a clean
checkout it builds everything. It routes the lane and the generator to GDS,
writes their views, routes the top, and runs the hold ECO on the routed top
(``eco/``). It then runs the sign-off command on ``mcg_lane``,
``mcg_normgen`` and the ECO top (``signoff/mcg_top_eco1.toml``), one at a
time, each into ``build/signoff/LEVEL``; the ECO top's run goes to
``build/signoff/mcg_top``, since it is the released top, and every own check
and hand-off target reads it there and its layout in
``build/mcg_top_eco1``. The 1.0 top that the ECO starts from keeps its own
configuration, ``signoff/mcg_top.toml``, which ``make signoff`` does not
run. It then runs every own check and the summary. A failing level or
check does not stop the others, and the target fails at the end if
anything failed. ``make signoff SIGNOFF_RECORD=1`` records every level's
figures in ``runs/signoff.csv``.

The two-pipe derivative runs the same way with ``make signoff-p2``, on its
lane, on the 1.x generator signed off again as ``mcg_normgen_p2``, and on
its top's hold ECO (``signoff/mcg_top_p2_eco1.toml``, into
``build/signoff/mcg_top_p2``). Its own checks add the route tables, the
job-boundary probe, the SHA-256 of the reused generator DEF, and the formal
proofs of two of the lane's surviving mutants (``tests/proofs``).

===============================  ==========================================================
Command                          What it does
===============================  ==========================================================
``make signoff``                 build, sign-off of every level, own checks, summary
``make signoff-checks``          the own checks alone, on the sign-off outputs in ``build/``
``make flat-timing``             four flat sessions of the top (``FLAT_LEVEL=mcg_lane``
                                 times a partition alone)
``make ir-sum``                  IR drop added over the levels
``make cell-mix``                SLVT share and utilisation
``make clock-report``            nine clock sessions and the whole tree
``make signoff-summary``         ``build/checks/signoff_summary.rst``
``make port-budgets``            four flat sessions and the port budgets of every partition
                                 pin (:doc:`partitions`, section Port budgets)
``make check-signoff-scripts``   each script on the cases of ``tests/cases/checks``
===============================  ==========================================================

The results go to ``build/checks/``: one folder per flat session with
``flat.json`` and ``paths.rpt``, ``ir_sum.json``, ``cell_mix.json``,
``clock_report.json``, and a ``status/`` file with PASS or FAIL for every
check that ``make signoff-checks`` ran. A check with no status file is
reported as not run, never as passed. Flat timing runs in a plain timer
and the clock sessions in the place-and-route tool, as the Tools page in
``tools/`` says.

``make check-signoff-scripts`` takes about 20 seconds. Each script must
pass a good case and reject every bad one with the message that the case
was made for, so a crash does not count as a rejection.

Flat timing
-----------

The sign-off command times the top with each partition as a Liberty view,
so paths inside a partition are not seen, and the views' arcs are only as
good as the conditions they were written under. Flat timing reads the
whole design at once. Each session loads the kit's LVT and SLVT cells and
the four SRAMs at one corner (never the partitions' own views), each
level's final netlist (``layout/final.v`` of its sign-off output), links
``mcg_top`` with its hierarchy kept, reads the top's SPEF, and reads each
partition's SPEF for every instance with ``read_spef -path``. It then reads
the top's SDC for the mode with the clock tree taken as built.

There are four sessions: ``func`` and ``shift`` at SS and at FF. A session
fails on negative setup or hold slack, on any loaded net without parasitics
in any instance or at the top, or on an endpoint without a timing check.
Output pins that drive nothing (the unused carry outputs of adders) have no
wire, so they are not counted as unannotated. ``paths.rpt`` holds the ten
worst endpoints of each path group, the worst setup and hold path in full,
and the worst path through the boundary of each partition instance.

Three details differ from a plain session:

* The SRAMs of the partitions get the same 10% derate that their own SDCs
  give them for the typical-only view. The top's SDC cannot name those
  cells, because they are hidden inside the partitions at the top.
* The kit's clock gate carries a condition on its enables that stops every
  edge in the timer once the test enable is held high, so the registers
  behind a gate would go untimed in ``shift``. The sessions read a copy of
  the sequential cells without that condition, as the sign-off command
  does.
* The top's port budgets count from the mean clock arrival of the
  registers. Flat, that mean includes every partition register, so the
  budgets can sit a few picoseconds away from where the top's own run put
  them.

Before the top was signed off, the script was checked on the partitions
alone (``make flat-timing FLAT_LEVEL=mcg_lane``, at commit ``4f4a204``),
against the sign-off report of the same layout. The lane's run is its full
sign-off after commit ``910869a``.

=========  ===============  ===============  ===============  ===============
Session    Setup ps, flat   Setup ps,        Hold ps, flat    Hold ps,
                            sign-off                          sign-off
=========  ===============  ===============  ===============  ===============
func SS    80.4             80.4             25.7             25.4
func FF    260.6            260.6            8.9              8.9
shift SS   3,605.7          3,605.4          25.7             25.4
shift FF   3,760.6          3,760.6          8.9              8.9
=========  ===============  ===============  ===============  ===============

On the route trial of both partitions (commit ``65137d5``) the flat figures
were within 0.8 ps of sign-off's in every session. Every net was annotated
and every endpoint constrained. The flat figures were at most 0.1 ps
below sign-off's and up to 0.8 ps above, so a flat hold slack under 1 ps
deserves a look at ``paths.rpt``. The timer was chosen
for this agreement (the Tools page has the comparison). Figures on paths
through the SRAMs rest on their typical-only view and are estimates. On
the signed-off layouts of commit ``c69ea8a`` the flat top gave +46.9 ps of
setup at SS and +12.0 ps of hold at FF, with every net annotated (see the
first full pass in ``runs/``).

IR drop over the levels
-----------------------

The partitions' own runs feed each supply at their pins as if those were
ideal, and the top's run does the same at its bumps. The drops add, so the
3% limit per rail is shared as 2.0% at the top and 1.0% in each partition.
The sign-off command holds each level to its share. ``ir_sum.py`` adds the
top's drop to that of the worse partition, per rail (``VDD``, ``VSS``), and
fails above 3%. For example, 1.2% at the top and 0.5% in the generator give
1.7% on ``VDD``.

Each level's drop is read from its ``ir/NET.voltage.csv``, as the worst pin
voltage against the 0.7 V supply of the typical corner at which the
analysis runs (``VSS`` drops by its highest voltage). It must agree with
the ``drop/NET`` item of the level's ``report.json`` within 0.01 points, so
a voltage file from another run is caught. A missing level, net, file or
item fails the check.

Cell mix
--------

``cell_mix.py`` counts the components of each level's final DEF by library
cell name. The suffix of an ASAP7 cell gives its threshold (``_SL`` for
SLVT, ``_L`` for LVT, ``_R`` for RVT). Fill and tap cells are left out,
because they hold no logic and fill comes in an SLVT flavour too, so
counting it would move the share with the area left over. SRAMs and
partition instances are left out as well. The count must equal the
``placed_cells`` figure of the level's sign-off report, which leaves out
the same kinds, or the check fails.

The share must be at most 35% at every level and for the whole design,
which counts the top's own cells and each placed copy of a partition (four
lanes, one generator). Utilisation comes from the sign-off report
(``utilisation_pct``, cells, taps and macros over the core) and is
reported only. The 54% starting utilisation is a floorplan target, which
``scripts/check_floorplan.py`` holds at placement.

Clock insertion and skew
------------------------

``clock_report.tcl`` reads a level's routed database (``10_final.odb``),
its SPEF from sign-off at one corner, and its functional SDC, and takes the
arrival of every edge-triggered register's clock pin, midway between the
early and late arrival as the sign-off command does. SRAMs and clock gates
are left out. A loaded net without parasitics fails the session, since it
means that the SPEF does not belong to that database. It runs for every
level at SS, TT and FF. At the top it also
takes the arrival at each partition's ``clk`` pin, with the partitions'
timing views in place of their netlists.

``clock_report.py`` tabulates the minimum, mean and maximum arrival and the
skew (maximum less minimum) of each level, clock and corner. For each
partition instance it adds the arrival at its ``clk`` pin to the
partition's own insertion (the mean ``clock_arrival_clk_func_CORNER_ns`` of
its sign-off report, and the minimum and maximum of its own session), so
the tree from the top's ``clk`` port to a partition register is shown in
one line, and it gives the spread over every register on ``clk``. It fails
only when a session, a figure or a partition pin is missing.

The sum counts the partition's clock port twice in part. A partition's own
insertion starts at a port driven by the modelled ``BUFx4`` of its SDC,
while at the top the real clock buffer's delay is already in the arrival at
the pin. So the sum lies later than the arrival that flat timing finds at
the same registers. Where a flat session exists, its mean is shown beside
the sum for comparison.

Summary
-------

``signoff_summary.py`` writes one reStructuredText table of every level
(verdict, worst setup and hold slack, placed cells, utilisation, IR drop,
power, clock latency, router violations and the checks that failed) and one
of the own checks with their verdicts and main figures, headed by the
commit. It fails unless every level says PASS and every own check passed,
which is what signing off the design takes. The table is meant to be
copied into a run record.
