Fresh-clone sign-off, release runs and further DRC draws
========================================================

This record covers one ``make signoff`` in a fresh clone of ``e207e47``,
a ``signoff run --release`` of the ECO top on that build, the same for
the derivative (``make signoff-p2`` in a fresh clone, and the release run
of its generator), the hand-off from the fresh build, and the DRC draws
that the records of release 1.2 and of the two-pipe derivative had left
out. The design, constraints and flow at
``e207e47`` are those of the record runs of release 1.2 (the layouts of
``42a8040`` and the hold ECO of ``d4093c5``), and the commits since then
change records and documents only.

make signoff in a fresh clone
-----------------------------

A clone of ``e207e47``, with ``build/`` a link to an empty folder and
nothing copied in, ran ``make signoff`` as one command from 01:31 to 03:50
UTC (139 min 18 s). The DRC draws below ran beside it for its first hour.
It rebuilt every level and the hold ECO, and each DEF equals the one that
the record runs of release 1.2 signed off, byte for byte:

================  ==================  ===========
Level             SHA-256 of the DEF  GDS written
================  ==================  ===========
``mcg_lane``      ``a4a1e7ec...``     01:33
``mcg_normgen``   ``c9525e73...``     01:35
``mcg_top``       ``d12f7517...``     01:37
``mcg_top_eco1``  ``8a8cbcc7...``     02:00
================  ==================  ===========

The sign-off runs, at eight threads, one at a time into
``build/signoff/LEVEL``:

================  ==========  =======================  ========  =======  ========
Level             Ended       Verdict                  Setup ps  Hold ps  Power mW
================  ==========  =======================  ========  =======  ========
``mcg_lane``      02:20       PASS (29, 5 N/A)         +46.8     +9.2     28.9
``mcg_normgen``   02:34       PASS (29, 5 N/A)         +62.4     +10.8    17.6
``mcg_top_eco1``  03:07       PASS (31, 3 N/A)         +42.0     +9.6     170.8
================  ==========  =======================  ========  =======  ========

Each run's record check passed: every figure that ``runs/signoff.csv``
holds for the level came out equal to it, and none was missing (the
mutant percentages are not among them). Every own check passed, and the
summary reads PASS (``runs/fresh-clone-summary.rst``, written by
``make signoff-summary`` in that clone; apart from the commit in its first
line it equals ``runs/signoff-summary.rst``). The port budgets give a
least outside hold of +17.9 ps at SS (``u_lane0/sts_tag[7]``) and +6.6 ps
at FF (``u_lane0/nrm_data[6]``), and flat timing +42.0 ps of setup at SS
and +9.2 ps of hold at FF, as in the record.

By the requirements' definition, release 1.2 is signed off by this run:
one ``make signoff`` from a clean checkout gave SIGNOFF PASS at every level,
and the project's own checks passed.

One figure differs from the record run. The lane's mutants are the same draw
of 30, and mutant 1 (``rtl/mcg_lane_ctrl.sv:173``, the index term of the
under-gate enable for underlying 6) survives in both. The record run set it
aside by the check's rule and drew another, which the bench caught (28 of
30, 93.3%). This run did not set it aside and counted it as a survivor (27
of 30, 90.0%). The bar is 26 of 30, so both runs pass. The generator's and
the top's mutants gave the same percentages in both runs, though a few
mutants read "hung" in one run and "caught" in the other. This run's
mutant check took 1,176 s against the record run's 859 s, with the DRC
draws beside it. ``runs/fresh-clone-mcg_lane.txt`` and
``fresh-clone-mcg_normgen.txt`` are this run's lines of the sign-off
command, taken from the make log.

The release run of the ECO top
------------------------------

``signoff run signoff/mcg_top_eco1.toml --release -j 8`` ran on the same
build, into ``build/signoff/mcg_top_release``. Its power therefore took the
partitions' figures from the fresh runs of ``mcg_lane`` and
``mcg_normgen`` beside it. It ran from 03:08 to 03:50, beside the own checks
of ``make signoff``. Memory came to 40 of 47 GB in use, with 7 GB left at
the lowest. The release run's processes had an OOM score adjustment of
1000, so that the kernel would have ended them before the own checks; it
ended none. It gave SIGNOFF PASS, with 31 passed and antenna, rebuilt and
faults N/A, at 170.76 mW, every figure equal to the record. Its log is
``runs/fresh-clone-mcg_top-release.txt``.

With the lane's and the generator's release runs of release 1.2 (the
record Release 1.2: payoff record slots and job_ready, section Further
draws and release runs), every level of 1.2 has now passed
``signoff run --release``.

make signoff-p2 in a fresh clone
--------------------------------

A clone of ``40af214`` (whose design, constraints and flow are those of
``e207e47``), with ``build/`` a link to an empty folder, ran
``make signoff-p2`` as one command from 03:50 UTC, beside the 1.x hand-off
and a CI run. It rebuilt the derivative's lane and top, the 1.x generator
and the top's hold ECO, each DEF equal, byte for byte, to the one that the
derivative's record runs read:

===================  ==================  ===========
Level                SHA-256 of the DEF  GDS written
===================  ==================  ===========
``mcg_lane_p2``      ``0b94f399...``     03:53
``mcg_normgen``      ``c9525e73...``     03:55
``mcg_top_p2``       ``8869dd71...``     03:59
``mcg_top_p2_eco1``  ``8a95fda5...``     04:28
===================  ==================  ===========

===================  ==========  =================================  ========  =======  ========
Configuration        Ended       Verdict                            Setup ps  Hold ps  Power mW
===================  ==========  =================================  ========  =======  ========
``mcg_lane_p2``      04:49       OPEN on mutants (28 passed)        +44.7     +8.9     32.3
``mcg_normgen_p2``   05:04       PASS (29, 5 N/A)                   +62.4     +10.8    22.0
``mcg_top_p2_eco1``  05:44       OPEN on levels (30 passed)         +121.4    +6.9     189.2
===================  ==========  =================================  ========  =======  ========

Each record check passed, every recorded figure equal to
``runs/signoff.csv``. The lane's mutants are the same draw with the same
five survivors (1, 6, 17, 26 and 29), 25 of 30 caught, and the own
mutant proofs again prove mutants 1 and 29. The top's only open check is
its levels check, which reads the lane's OPEN run.

The own checks and the summary followed, and the command ended at 06:34
(163 min 13 s), with exit status 0. Every own check passed but
``boundary-cycles``, which fails as listed (154.2 idle cycles a boundary).
The port budgets give a least outside hold of +12.0 ps at SS
(``u_lane1/upd_data[59]``) and +10.4 ps at FF (``u_lane3/upd_data[37]``),
and flat timing +44.7 ps of setup at SS and +4.5 ps of hold in shift at
FF. The summary reads OPEN with the lane, the top and the job boundaries
on the pending list (``runs/fresh-clone-summary-p2.rst``; apart from its
first line it equals ``runs/signoff-summary-p2.rst``). The sign-off
command's lines are ``runs/fresh-clone-mcg_lane_p2.txt``,
``fresh-clone-mcg_normgen_p2.txt`` and ``fresh-clone-mcg_top_p2.txt``.

The summary's first line says "with local changes". The own check
``floorplan-routes-p2`` writes the route tables into
``doc/floorplan_routes_p2.rst``, a committed file, and names the build's
commit there. In the clone this changed only the commit it names, from
``f88d616`` to ``40af214``; every table and figure came out the same. So a
sign-off run leaves a tracked file changed, which is a weakness of that
check.

The derivative's release runs
-----------------------------

``signoff run signoff/mcg_normgen_p2.toml --release -j 8``, into
``build/signoff_release/mcg_normgen_p2`` on the build of the derivative's
record runs (the generator is release 1.1's layout), ran from 03:55 to
04:10 and gave SIGNOFF PASS with 29 passed. The derivative's lane and ECO
top were not run with ``--release``: their whole runs read OPEN, on the
lane's mutants and on the top's levels check that reads them, and a
release run allows nothing open.

Hand-off from the fresh build
-----------------------------

``make handoff-mcg_lane handoff-mcg_normgen handoff-mcg_top`` and then
``make handoff-checks`` ran on the fresh clone's build after its sign-off,
from 03:56 to 04:35. Every hand-off file but the GDS came out equal, byte
for byte, to the one gathered from the build of the record runs (their
manifests differ only in the GDS lines, whose merge writes its dates). The
checks gave the same verdicts and figures as on that build: manifests,
abstracts and netlists pass at every level; ``view-timing`` fails at SS
with 12 of the lane's arcs over 5 ps (worst ``job_last`` setup fall,
+9.02 ps), 2 of the generator's (``cfg_valid``, +5.19 ps) and 2 of the
top's (``s_axi_arvalid``, +6.28 ps); ``views-against-flat`` fails with the
top's own setup paths up to 10.8 ps below the views (func FF into
``u_axi.read_resp[1]``). Both stay open in ``signoff/pending`` with these
figures.

Further DRC draws
-----------------

Each draw is ``signoff run --only drc --seed N`` (``make drc-seed-LEVEL-N``)
into a folder of its own under ``build/drc_seeds``, on the build of the
record runs. ``scripts/drc_windows.py`` counts the windows that a level's
draws cover, the sign-off run's own draw included:

.. code-block:: text

   run                                                windows   new  markers    stock  drc
   build/signoff/mcg_normgen                          36 of 120   36        0    15315  pass
   build/drc_seeds/mcg_normgen.drc2                   36 of 120   19        0    16225  pass
   build/drc_seeds/mcg_normgen.drc3                   36 of 120   19        0    15680  pass
   windows checked in all: 74 of 120 (62%)
   build/signoff/mcg_lane_p2                          56 of 280   56        0    22455  pass
   build/drc_seeds/mcg_lane_p2.drc2                   56 of 280   44        0    23245  pass
   build/drc_seeds/mcg_lane_p2.drc3                   56 of 280   28        0    22693  pass
   windows checked in all: 128 of 280 (46%)
   build/signoff/mcg_top_p2                          333 of 1664  333        0   311337  pass
   build/drc_seeds/mcg_top_p2.drc2                   333 of 1664  185        0   317964  pass
   build/drc_seeds/mcg_top_p2.drc3                   333 of 1664  151        0   316676  pass
   windows checked in all: 669 of 1664 (40%)

No marker lies outside the stock classes that the sign-off command sets
aside. The generator's layout is release 1.1's (its DEF's SHA-256 is
``c9525e73...``), drawn at 1.2 with seeds 2 and 3 at two threads in 749 s
and 848 s. The derivative's lane draws ran at four threads in 523 s and
521 s on its layouts of ``42a8040``. Its ECO top's two draws ran side by
side at four threads each, in 3,365 s and 3,308 s, beside the fresh
clone's build. The rest of the windows were not drawn.
