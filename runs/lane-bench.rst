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

Not checked here: gate simulation of the lane bench on the netlists, and
power. An extra bench gives the power check no run, so the lane's power
and IR drop now come from ``shapes`` rather than from the system
``workload``, and ``power_mw`` in ``runs/signoff.csv`` will move when the
lane is next signed off.
