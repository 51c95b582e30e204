First full pass to GDS and sign-off
===================================

Every level was built from the committed flow to GDS and judged by the
sign-off command, one level at a time, the partitions first and the top on
their routed views. The layout of all three levels comes from commit
``c69ea8a``, where the flow stands as described below, and the sign-off runs
were made there with ``signoff run signoff/LEVEL.toml -j 4 --record``.
The RTL has not changed since ``d78fa7e``.

====================================  ==============  ===============  ===============
Figure (sign-off, ``c69ea8a``)        ``mcg_lane``    ``mcg_normgen``  ``mcg_top``
====================================  ==============  ===============  ===============
verdict                               OPEN            PASS             OPEN
setup, func, SS / FF (ps)             +80.4 / +260.6  +72.5 / +284.6   +46.9 / +335.9
hold, func, SS / FF (ps)              +25.4 / +8.9    +30.1 / +13.0    +33.7 / +13.8
setup, shift, SS (ps)                 +3,605          +3,640           +5,349
clock latency / skew at SS (ps)       222.0 / 23.2    182.6 / 22.6     399.1 / 13.9
placed cells / utilisation            62,448 / 57.6%  35,191 / 58.6%   31,595 / 80.9%
SLVT share                            5.5%            11.4%            4.4%
power (mW)                            27.05           18.03            164.41 in all
static IR drop, worst rail            0.32%           0.41%            1.69%
router violations, opens, shorts      0, 0, 0         0, 0, 0          0, 0, 0
signal wire length (um)               307,770         189,083          367,127
====================================  ==============  ===============  ===============

The top's slack is timed against the partitions' views. Flat timing of all
levels (``make flat-timing``, each level's netlist and extracted parasitics
from its sign-off run, ``read_spef -path`` for each partition instance)
agrees with it:

==========  ==============  =============
Session     Setup (ps)      Hold (ps)
==========  ==============  =============
func, SS    +46.9           +30.1
func, FF    +337.2          +12.0
shift, SS   +5,356.5        +30.1
shift, FF   +5,616.3        +12.0
==========  ==============  =============

Every net was annotated and every endpoint constrained in all four
sessions. The lane's own worst hold paths (+8.9 ps at FF) start at its
``job_data`` inputs, which its constraints time with no delay outside. In
the flat design those inputs come from the top's registers, and the worst
hold path is the lane's internal one at +12.0 ps, the same as in the lane's
own run (``u_update.s1_addend`` of the FMA pipe).

The project's own checks on the same layouts passed: the scan shift of all
four chains at every level (14,693 to 14,699 flops a chain at the top,
through ``u_lane1``, ``u_lane0``, ``u_normgen``, ``u_lane2`` and
``u_lane3``), the four-state reset check, the cycle counts (5 cycles from
every lane to every bank, 15 in the path-state loop), the SLVT share (6.0%
of all 316,578 cells) and the IR drop summed over the levels:

======  ==========  ================  =========  =========
Rail    Top         Worst partition   Sum        Limit
======  ==========  ================  =========  =========
VDD     1.69%       0.41% (gen.)      2.10%      3.0%
VSS     1.58%       0.39% (gen.)      1.97%      3.0%
======  ==========  ================  =========  =========

The pictures beside this page (``mcg_lane_routed.png``,
``mcg_normgen_routed.png``, ``mcg_top_routed.png``) show the signal and clock
wiring of each level. The sign-off logs of these runs are in
``signoff-mcg_lane.txt``, ``signoff-mcg_normgen.txt`` and
``signoff-mcg_top.txt``.

What the first runs found
-------------------------

The partitions' placed views had no clock insertion, so the top's tree could
not balance against them. Once the lane and the generator routed clean, the
views were taken from the routed layout, one session for each corner. The
lane's clock pin now carries 218 to 237 ps at SS and 133 to 139 ps at FF,
and the top's tree builder balances its own registers to that. The top's
scenes had to read each partition's view of the scene's corner, since the
first attempt left the five partition instances in no library.

The first sign-off of the top failed ``lvs`` and ``drc`` on the GDS:

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database:
   mcg_normgen is not drawn as in its library, mcg_lane is not drawn as in
   its library, u_lane1 (mcg_lane) is not at its place in the GDS ...

The merge had been given only the kit's LEF files. The DEF reader then made
empty cells for the partitions, placed the mirrored ones about their origin,
and the merge script let the empty cells pass. The partitions' LEF views are
now passed (as absolute paths, since the reader looks for relative ones
beside the DEF), the standard cells that a partition's GDS repeats are read
once, and any placed cell without a layout stops the merge unless its name
is allowed to be empty, as the fakerams are. The merge fails on the old
inputs.

The top's static drop was 2.42% on VDD and 2.28% on VSS, against its 2.0%
share:

.. code-block:: text

   fail drop/VDD: 2.4179 % (at most 2), 16.9 mV at u_lane3 (399.168, 69.579)

Each rail had one M9 strap every 40 um, and each bump fed the one strap
under it, so the lanes' current crossed up to 20 um of thin M9. M8 and M9
now carry a strap of each rail every 10 um, and each 16 um pad feeds every
strap of its rail under it. The drop fell to 1.69% with the same bumps.

The top's ``equiv`` and ``rtl`` checks compared the partitions' scan inputs,
which the RTL ties low and the stitch rewires. They are held low in the
comparison, as ``scan_en`` is, because a partition reads them only in shift.
The generator's ``rtl`` check found 116 registers whose next state differs,
all in the metadata pipe behind the random pipe. Its first stage,
``meta_valid[0]``, is the random pipe's output register ``u_rng.valid[13]``
under another name, and the register matching takes every later stage one
off. The placed netlist is proved equal to the RTL with registers free
(``make equivalence-mcg_normgen``), so those registers are matched by
proof.

RTL freeze
----------

None of these runs called for a change of the RTL. Line and branch coverage
reach 100% at every level with the exclusions in ``signoff/``, and
coverage runs in CI. The RTL is frozen at ``d78fa7e``: from here on an RTL
change needs a reason from a report, a review or a failing test.

The clock report (``make clock-report``) reads each routed database with
the sign-off parasitics of each corner. The top's tree is balanced to the
partitions' own insertion, so a partition register is clocked within a few
picoseconds of the top's registers:

===========  =================  =================  =================
Level        SS mean / skew     TT mean / skew     FF mean / skew
===========  =================  =================  =================
mcg_top      398.8 / 15.8 ps    296.2 / 13.9 ps    237.6 / 13.9 ps
mcg_lane     221.9 / 25.1 ps    164.2 / 17.5 ps    131.5 / 15.2 ps
mcg_normgen  182.5 / 22.6 ps    134.8 / 19.6 ps    107.5 / 17.8 ps
===========  =================  =================  =================

Flat, the partitions' registers have a mean arrival of 385 to 394 ps at
SS, against 398.8 ps for the top's own. Adding each partition's insertion
to the arrival at its pin puts every register on ``clk`` between 388 and
423 ps at SS (35 ps), 288 and 315 ps at TT and 229 and 254 ps at FF. That
sum counts the partitions' modelled port driver as well, so it lies about
14 ps later than flat timing. The summary of all the figures is in
``signoff-summary.rst``, written by ``make signoff-summary`` after these
runs (it reports FAIL because two levels are open).

Open and unchecked
------------------

The lane's mutant score is 24 of 30 against a bar of 26. The six survivors
change nothing the ports show, and they stand in ``signoff/pending`` with
that reason. The top's ``levels`` check is open for the same item, since
it needs a whole passing run of the lane.

Sign-off's DRC ran on a sample of windows (54 of 266 in the lane, 36 of 120
in the generator and 310 of 1,550 at the top), and its LVS traces metal to
the cells' pins, since ASAP7 has no LVS deck. The fakerams have no layout
and are taken as their LEF pins. Paths through the SRAMs rest on their
typical-only views with a 10% derate, and the SRAMs' power is the 1.5 mW
each that the specification assumes. Part of the ``rtl`` comparison rests
on random runs (587 of 35,842 points in the lane, 472 of 20,747 in the
generator, all in the multipliers' adder trees).

Hold repair added most of the routed cells beyond the scan netlist, mostly
on scan-in paths at FF, and the top's repair also buffered 3,837 nets over
the partitions against crosstalk, which no limit asks for. Both are left as
they are for this pass.
