Release 1.2: payoff record slots and job_ready
==============================================

Two defects of the RTL, shared by release 1.1 and the two-pipe derivative,
were mended in ``79c5027``, and every level of 1.x was laid out again and
signed off. This record covers the mends and their tests, the new layouts,
the whole sign-off runs of the three 1.x levels and the own checks and
hand-off checks on them. The derivative's runs of the same RTL are in the
record Two-pipe derivative on the RTL of release 1.2.

The mends
---------

Payoff record slots. At one pipe the lane's last time step issued a pair
of path ends only while two of its five payoff record slots were free,
which let two pairs wait for the payoff unit. The time from a pair's
last-step issue to the release of its records is longer than two pairs in
flight cover at one pipe, so issue lost a whole frame on about every other
pair. The one-pipe lane now has six slots. At two pipes it keeps five:
a sixth gave 1.7821 steps a cycle on the boundary probe's smallest jobs
against 1.7796, and moved their stall into the job boundary (122.5 idle
cycles against 114.5), so the derivative's lane is unchanged in function.

job_ready. ``mcg_front`` took words into its port and item skid buffers
whatever the lanes' state, so with every lane busy ``job_ready`` stayed
high for four words of a further descriptor. ``mcg_seq`` now counts the
packets whose first word the front end has taken and that it has not yet
claimed a lane for, rejected or begun as a drain, and the front end takes a
first word only while more lanes are free or ending than that count. A
lane counts from the cycle after its ``sts_done`` pulse, which is when it
is free again by the time the packet reaches the claim, so the boundary
costs no extra cycle.

===========================================  ====================  ====================
Measure                                      Before (``1b3a01d``)  After (``79c5027``)
===========================================  ====================  ====================
batch at ``U = 1``, one pipe (cycles)        3,440.7               3,320.7
batch at ``U = 2``, one pipe (cycles)        6,262.0               6,142.0
batch at ``U = 1`` / ``U = 2``, two pipes    1,904.7 / 3,320.7     1,904.7 / 3,320.7
``job_ready`` high while every lane is busy  4 cycles, 4 words     0
done pulse to the next job's first word      5 cycles              5 cycles
boundary, workload jobs, one / two pipes     160 / 154.2 idle      160 / 154.2 idle
smallest jobs, one pipe                      0.9429 steps a cycle  0.9464 steps a cycle
===========================================  ====================  ====================

The batch figures come from the payoff probe (``make check-payoff``, at
``N = 64`` and ``T = 12``, a third of the time between a job of four
batches and one of one batch on lane 0), against the Plan's 3,328 and
6,144 cycles. The ``job_ready`` rows come from the top's unit bench
(``tests/units/top/run``), which offers a fifth descriptor the cycle after
four have taken the lanes, and the boundary rows from
``scripts/boundary_cycles.py``. Both new tests fail on the RTL of
``1b3a01d``: the probe with both batch times over their bound, the bench
with ``job_ready high in 4 cycles while every lane was busy``.

The layouts
-----------

The sixth slot took the one-pipe lane's synthesised area up by about 1%,
and the first floorplan gave a die of 190.134 x 132.030 um (25,103 um2),
over the outline's goal of 25,100 um2. The floorplan script had derived the
core width from the height before rounding the height up to whole rows,
which left up to a row's worth of area (about 35 um2) beyond the starting
utilisation. It now rounds the height first (``42a8040``), and the lane is
189.864 x 132.030 um (25,068 um2), with a core at 53.99% of the cells'
area. The top follows at 497.502 x 309.150 um (153,802 um2, goal 154,000).
The generator's outline does not use that step, and its DEF came out equal
to release 1.1's (SHA-256 ``c9525e73...``). The bump sites and the fabric
pin table were written again from the new top; the pins keep their order
and bands and move with the die's edges.

After the top's route, the flow's own slack was +160.1 ps setup and
+12.9 ps hold at the top and +41.0 and +9.7 ps at the lane. The hold ECO
(``make eco``, margin 11.5 ps) timed the routed top's partition pins on the
flow's extraction and found seven under the margin, none negative:

.. code-block:: text

   ECO: margin 11.5 ps (budget 0.0 ps + extraction gap 11.5 ps); 1144 pins read, 7 under the margin
   ECO: pin u_lane0/sts_tag[4] (output) outside hold share SS +10.3 ps, FF +19.7 ps
   ECO: pin u_lane3/upd_data[31] (output) outside hold share SS +12.4 ps, FF +7.6 ps
   ECO: pin u_normgen/nrm_valid[2] (output) outside hold share SS +13.6 ps, FF +7.3 ps
   ECO: worst setup slack at SS: +34.8 -> +34.8 ps

It added one ``BUFx2`` at each (``u_lane0/sts_tag[4]``,
``u_lane1/upd_data[0]`` and ``[10]``, ``u_lane3/upd_data[23]`` and
``[31]``, ``u_normgen/nrm_valid[2]`` and ``[3]``), each within 0.7 um of
the top's first cell on the pin's path, and every fixed pin reached at
least +17.8 ps. The frozen check reads 7 cells added, none moved, removed
or resized, and 14 nets rerouted, the goals of
``signoff/mcg_top_eco1.toml``.

Sign-off
--------

Whole runs with ``--record`` at eight threads, one at a time, each into
its level's own folder, as ``make signoff`` runs them:

================  =====  ===========  ========  =======================  ========  =======  ========
Level             Start  Wall time    Peak RSS  Verdict                  Setup ps  Hold ps  Power mW
================  =====  ===========  ========  =======================  ========  =======  ========
``mcg_normgen``   19:31  13 min 3 s   6.1 GB    PASS (28, 6 N/A)         +62.4     +10.8    17.6
``mcg_lane``      20:02  14 min 45 s  8.6 GB    PASS (28, 6 N/A)         +46.8     +9.2     28.9
``mcg_top_eco1``  20:17  30 min 30 s  13.7 GB   PASS (30, 4 N/A)         +42.0     +9.6     175.1 (*)
================  =====  ===========  ========  =======================  ========  =======  ========

(*) The top's power counts each partition with the power of a run of that
partition, and the sign-off command took the generator's from the newest
run of ``mcg_normgen`` in the same folder, which was the derivative's
(21.99 mW on the two-pipe workload, against 17.64 mW), since the runs of
the two variants were interleaved. The top was run again with ``--record``
next to the 1.x generator's release run (see below), and gave 170.8 mW;
``runs/signoff.csv``, ``runs/signoff-mcg_top.txt``, the summary and the
integration figures hold that run's figures (SIGNOFF PASS, 30 passed,
every other figure equal to the first run's).

The lane's bench catches 28 of 30 drawn mutants (one more is set aside by
the check's rule and redrawn) and 20 of 20 control mutants. The top's worst
setup path is the bank's one-cycle read-add-write from ``rd_out[0]`` to
``wd_in[62]`` of ``g_bank[4]``, through the SRAM's typical-only view. The
deck ran on 54 of the lane's 266 windows, 36 of the generator's 120 and
310 of the top's 1,550, with no marker outside the stock classes. The
sign-off logs are ``runs/signoff-mcg_lane.txt``, ``signoff-mcg_normgen.txt``
and ``signoff-mcg_top.txt``.

Own checks
----------

Every own check passed and the summary reads SIGNOFF SUMMARY PASS
(``runs/signoff-summary.rst``):

============  ===================================================================================
Check         Figures
============  ===================================================================================
flat-timing   func SS setup +42.0, hold +27.8 ps; func FF setup +352.9, hold +9.2 ps; shift SS
              setup +5443.4 ps
ir-sum        VDD 2.17% (1.76 top, 0.41 generator); VSS 2.05% (1.64 top, 0.41 lane)
cell-mix      SLVT 5.2% (lane), 12.1% (generator), 1.4% (top), 5.6% in all
clock-report  SS 389 to 449 ps, TT 287 to 336 ps, FF 228 to 272 ps
port-budgets  every share met; least outside hold +17.9 ps at SS (``u_lane0/sts_tag[7]``) and
              +6.6 ps at FF (``u_lane0/nrm_data[6]``)
============  ===================================================================================

The scan shift, reset, AXI gap and cycle-count checks passed beside the
runs (5 cycles from every lane to every bank, 15 in the path-state loop).
``make signoff`` now holds the port budgets itself (``ca4a0fb``). The
least outside hold margin at FF, ``u_lane0/nrm_data[6]``, read +12.9 ps on
the flow's extraction, over the ECO's margin, and +6.6 ps on the
sign-off's parasitics, a gap of 6.3 ps inside the margin's 11.5 ps.

What failed or went unchecked
-----------------------------

* **A run killed for memory.** The lane's first whole run was killed by
  the kernel's out-of-memory killer 4 min 18 s in, while both tops' ECO
  budget stages ran beside it (eight flat sessions of about 5 GB each).
  The same event ended two of the derivative's budget sessions, whose
  stage then failed with ``the func FF session did not finish``. Both
  were run again alone and passed.
* **The generator's first run was stopped.** The floorplan change came 12
  minutes into the generator's first whole run. A rebuild of its stages
  would have written a new GDS (the merge writes dates) under the run, so
  the run was stopped, the generator rebuilt to the same DEF and run again.
* **Hand-off views.** ``make handoff-checks`` passes the manifests,
  abstracts and netlists of all three levels. The Liberty views at SS have
  setup arcs more than 5 ps pessimistic against their levels, from the
  timing model writer: 12 of the lane's (worst ``job_last`` setup fall by
  9.02 ps), 2 of the generator's (``cfg_valid``, 5.19 ps, as at 1.1) and 2
  AXI arcs of the top's (``s_axi_arvalid``, 6.28 ps). Flat timing reads the
  top's own setup paths up to 10.8 ps below its sign-off on the views (func
  FF into ``u_axi.read_resp[1]``), from input delays that count from the
  mean clock arrival of every register, and hold within 1.1 ps. Both stay
  open in ``signoff/pending``.
* **Not run:** one ``make signoff`` from a fresh clone (the runs above are
  its commands, run by hand between the derivative's stages), and the two
  extra DRC draws of the generator, whose layout is 1.1's and was drawn
  at 1.0. Both ran afterwards, with the ECO top's release run on the
  fresh clone's build; the record Fresh-clone sign-off, release runs and
  further DRC draws gives them.

Further draws and release runs
------------------------------

Two more DRC draws of the lane and the ECO top (``--seed 2`` and ``3``, at
four threads) found no marker outside the stock classes, and
``scripts/drc_windows.py`` counts the windows of all three draws:

.. code-block:: text

   build/signoff/mcg_lane        54 of 266     0    21733  pass
   build/drc_seeds/mcg_lane.drc2 54 of 266     0    20361  pass
   build/drc_seeds/mcg_lane.drc3 54 of 266     0    20598  pass
   windows checked in all: 119 of 266 (45%)
   build/signoff/mcg_top         310 of 1550   0   210573  pass
   build/drc_seeds/mcg_top.drc2  310 of 1550   0   212443  pass
   build/drc_seeds/mcg_top.drc3  310 of 1550   0   212322  pass
   windows checked in all: 606 of 1550 (39%)

``signoff run --release``, each level in a folder of its own after the
record runs, gave SIGNOFF PASS at ``mcg_lane`` (29 passed, the record
check among them) and ``mcg_normgen`` (29). At the ECO top it failed on the
record check alone (30 passed): its power read 170.76 mW against the
175.11 mW that the first run had recorded, which led to the finding above.
The ECO top's release run after the corrected record is in the record
Fresh-clone sign-off, release runs and further DRC draws.
