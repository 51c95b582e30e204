The lane bench as the lane's own
================================

At a release only the design's own bench counts for coverage and mutants.
The lane's own bench was the system testbench, tested through ``u_lane0``
to ``u_lane3``, and the lane bench (``tb/mcg_lane_tb.sv``) was an extra
bench, so survivors 12 and 16, which only the lane bench catches, would
have left the lane at 25 of 30 against a bar of 26.

We swapped the two in the lane's configuration. ``designs/mcg_lane.json``
now names ``mcg_lane_tb`` with its four runs and ``tests/cases/lane`` as
its data, and the system testbench with its twelve runs is an extra bench
in ``signoff/mcg_lane.toml``. With the lane bench alone, one more mutant
survived that the system testbench catches in ``batches``:

::

    survivor 25 (all): rtl/mcg_fp32_fma.sv:152: '!c_zero' inverted, in the logic of
    u_path.g_pipe[0].u_pipe.u_update.product_sticky

It needs an update whose product lies more than 27 bits under the step
term. The wide normals of the lane bench reach that case only where the
result overflows or flushes either way, so ``shapes`` gained a job with
price and rate multipliers of ``2^-40``. Its first update fails under the
mutant (``job 81 update 0: greek 0 ... data 0000000800000000, expected
00000006d8a37400``).

The NaN arm of ``mcg_fp32_zq`` was excluded from coverage because only
the lane bench reached it. That bench now counts at a release, so the
exclusion is gone.

Figures from ``signoff run signoff/mcg_lane.toml --only
lock,design,bench,coverage,mutants -j 4``. The command refuses
``--release`` with ``--only``, so the release figures are the ones it
gives for the design's own bench alone.

=======================================  ============  ============  ============
``mcg_lane``                             system bench  lane bench    lane bench,
                                         own           own           new job
=======================================  ============  ============  ============
mutants, all (bar 26 of 30)              27            27            27
mutants, control (bar 14 of 20)          20            20            20
mutants, all, own bench alone            25            26            27
mutants, control, own bench alone        not given     19            19
lines, own bench alone                   not given     100%          100%
branches, own bench alone                not given     100%          100%
coverage exclusions in the lane          3             3             2
bench / coverage / mutants (s)           not given     126 / 128 /   103 / 116 /
                                                       272           275
=======================================  ============  ============  ============

The first column is from the closure record, the others from this work.
With the exclusion gone the lane bench covers 802 lines and 362 branches,
every one of them.

The control mutant that only the system testbench catches (91, the
underlying compare of the issue interlock) slows ``shapes`` from 22 to
35 us without changing an update, and the lane bench checks no cycle
count.

The workload run
----------------

Two things still leaned on the system ``workload``. The power check takes
its activity from the design bench's run named after the workload, else
its first run, which had become ``shapes`` with its light traffic. The
lane's recorded ``bench_cycles``, ``bench_fma_pipes`` and
``bench_steps_per_cycle`` came from the system testbench's ``FIGURE``
lines, which the lane bench did not print.

The lane bench gained ``+test=workload``, first in its list. It sends the
two descriptors that lane 0 takes in the system ``workload`` (the first
and fifth packets of ``tests/cases/bench/workload.jobs.hex``, tags 1 and
5), which ``tb/gen_lane_cases.py`` reads from that file and checks by
packing them again. The normals are the generator's words from the model.
A new traffic field delays the credits that the driver sees by 27 cycles,
so a returned credit brings its word back 28 cycles later as in the top,
and the first word of a job arrives 28 cycles after its command. The top
took every update at once in the system run (no cycle with ``upd_valid``
high and ``upd_ready`` low on any lane), so the run has no update
back-pressure.

A probe bound to ``mcg_lane`` in a scratch build of each bench counted
the lane's ports over the two jobs:

===================================  ===================  ==============
lane port activity                   system ``workload``  lane bench
                                     ``u_lane0``          ``workload``
===================================  ===================  ==============
first job word to last ``sts_done``  98,570 cycles        98,567 cycles
jobs, job words                      2, 70                2, 70
normal words, credits                12,288, 12,288       12,288, 12,288
normal words per cycle               0.1247               0.1247
normal gaps of 8 / of 4 cycles       12,238 / 41          12,239 / 45
most words held in the lane          13                   13
command to first normal word         28 cycles            28 cycles
``sts_done`` to the next command     39 cycles            39 cycles
updates, cycles stalled              48, 0                48, 0
===================================  ===================  ==============

The run prints the figures as the system testbench measures them, on the
lane alone. ``steps_per_cycle`` counts two steps for each normal word that
the lane takes, over the window that the system testbench uses (from an
eighth of the first job's cycles for three quarters of them), and the run
fails below 0.97 of the lane's full rate of a quarter step per cycle for
each pipe. ``fma_pipes`` is the package's ``FMA_PIPES``, which the top's
``CONFIG`` register reports. ``cycles`` runs from the first job word to the
last ``sts_done``, so it leaves out the top's table load, records and
register reads.

=======================  ====================  ====================
figure                   system ``workload``   lane ``workload``
                         (recorded)
=======================  ====================  ====================
``cycles``               99,008                98,568
``fma_pipes``            1                     1
``steps_per_cycle``      0.9999 (four lanes)   0.2500 (one lane)
=======================  ====================  ====================

``steps_per_cycle`` is a quarter of the system's because the system
counts four lanes, so the lane's recorded row moves to 0.25.

The rate check catches control mutant 91 (the underlying compare of the
issue interlock), which slows the lane without changing an update and
which only the system testbench caught before.

=======================================  ============  ============
``mcg_lane``                             lane bench,   with
                                         new job       ``workload``
=======================================  ============  ============
mutants, all (bar 26 of 30)              27            27
mutants, control (bar 14 of 20)          20            20
mutants, all, own bench alone            27            27
mutants, control, own bench alone        19            20
lines, own bench alone                   100%          100%
branches, own bench alone                100%          100%
lane bench runs together (s)             0.36          1.35
bench / coverage / mutants (s)           103 / 116 /   88 / 126 /
                                         275           294
=======================================  ============  ============

Figures from ``signoff run signoff/mcg_lane.toml --only
lock,design,bench,coverage,mutants -j 4`` at the commit that adds the run.
The three survivors are the same as before (1, 6 and 17).

Not checked here: gate simulation of the lane bench on the netlists,
power and IR drop, which need a layout, and the record check. The lane's
``power_mw`` in ``runs/signoff.csv`` came from the system ``workload`` and
should stay close when the lane is next signed off on the lane bench's
``workload``.
