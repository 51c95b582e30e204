Two-pipe derivative on the RTL of release 1.2
=============================================

The mends of release 1.2 (``79c5027``) change the top's RTL at both pipe
counts: ``mcg_front`` takes a packet's first word only while a lane is free
for it. At two pipes the lane keeps its five payoff record slots, and its
only changes are those of the floorplan script. This record covers the
derivative's new lane and top layouts (``42a8040``), the top's hold ECO,
the whole sign-off runs of its three levels and the own and hand-off
checks on them. The record Release 1.2: payoff record slots and job_ready
gives the mends, their tests and the 1.x runs of the same session.

The layouts
-----------

The floorplan script now rounds a lane's height to whole rows before it
derives the width, so the two-pipe lane is two sites narrower: 198.072 x
137.430 um (27,221 um2), and the top 513.918 x 319.950 um (164,428 um2),
both under their goals. The generator is release 1.1's layout, its DEF
equal to 1.1's SHA-256 (``make generator-checksum``). The bump sites and
the fabric pin table were written again from the new top.

The hold ECO (``make eco VARIANT=p2``, margin 11.5 ps) found 53 partition
pins under the margin on the flow's extraction: ``u_lane1/scan_in[3]``
(short by 1.2 ps at FF), 50 update, position and status bits of the lanes
and the generator's ``nrm_valid[2]`` and ``[3]``. Three were short of the
outside share itself, by up to 0.4 ps at SS:

.. code-block:: text

   ECO: pin u_lane1/scan_in[3] (input) outside hold share SS +3.6 ps, FF -1.2 ps
   ECO: pin u_lane1/sts_tag[3] (output) outside hold share SS -0.4 ps, FF +12.9 ps
   ECO: pin u_lane1/upd_data[6] (output) outside hold share SS -0.3 ps, FF +1.7 ps
   ECO: worst setup slack at SS: +115.7 -> +115.7 ps

It added 51 ``BUFx2``, one ``HB1xp67`` (``u_lane1/upd_data[6]``) and one
``HB2xp67`` (``u_lane1/scan_in[3]``, 2.46 um from the pin), and every fixed
pin reached at least +14.1 ps. The frozen check reads 53 cells added, none
moved, and 107 nets rerouted: the 106 nets of the new cells and a short M2
to M4 jog of ``_20264_`` at (283.6, 58.8) um, beside the cell of
``u_lane3/upd_data[13]``, which the router moved for pin access. The goals
of ``signoff/mcg_top_p2_eco1.toml`` say so.

Sign-off
--------

Whole runs with ``--record`` at eight threads, one at a time, each into
its level's own folder, as ``make signoff-p2`` runs them:

===================  =====  ===========  ========  ====================  ========  =======  ========
Level                Start  Wall time    Peak RSS  Verdict               Setup ps  Hold ps  Power mW
===================  =====  ===========  ========  ====================  ========  =======  ========
``mcg_normgen_p2``   19:48  13 min 14 s  6.1 GB    PASS (28)             +62.4     +10.8    22.0
``mcg_lane_p2``      20:47  14 min 57 s  9.7 GB    OPEN (27, mutants)    +44.7     +8.9     32.3
``mcg_top_p2_eco1``  21:02  35 min 35 s  14.1 GB   OPEN (29, levels)     +121.4    +6.9     189.2
===================  =====  ===========  ========  ====================  ========  =======  ========

The lane's mutants are the draw of the closure runs: 25 of 30 caught, with
the same five survivors, none of which changes a valid output
(``signoff/pending``), and ``make mutant-proofs`` again proves two of them.
The top's levels check reads that run as OPEN, and every other check of
the top passes. The deck ran on 56 of the lane's 280 windows and 333 of the
top's 1,664, with no marker outside the stock classes. The logs are
``runs/signoff-mcg_lane_p2.txt``, ``signoff-mcg_normgen_p2.txt`` and
``signoff-mcg_top_p2.txt``.

Own checks
----------

The summary (``runs/signoff-summary-p2.rst``) reads OPEN with only listed
misses: the lane, the top's levels check and the job boundaries.

===================  ===================================================================================
Check                Figures
===================  ===================================================================================
flat-timing          func SS setup +44.7, hold +28.5 ps; func FF setup +366.7, hold +10.7 ps; shift FF
                     hold +4.5 ps (``s_axi_awvalid`` into ``u_axi.write_ready``)
ir-sum               VDD 1.58% (1.17 top, 0.41 generator); VSS 1.43% (1.03 top, 0.40 generator)
cell-mix             SLVT 7.2% (lane), 12.1% (generator), 5.1% (top), 7.5% in all
clock-report         SS 405 to 446 ps, TT 300 to 333 ps, FF 241 to 269 ps
port-budgets         every share met; least outside hold +12.0 ps at SS (``u_lane1/upd_data[59]``)
                     and +10.4 ps at FF (``u_lane3/upd_data[37]``)
boundary-cycles      FAIL, listed: 154.2 idle cycles a boundary, 2.93% lost at four time steps
===================  ===================================================================================

The scan shift, reset, AXI gap, cycle-count (5 and 14 cycles), route-table,
generator-checksum and mutant-proof checks passed beside the runs.

Hand-off
--------

``make handoff-p2`` gathered the lane's and the top's views from their
signed-off layouts and the generator's folder from the 1.x layout, and
``make handoff-checks VARIANT=p2`` passed the manifests (the generator's
against release 1.1's sums), the abstracts, the netlists and the lane's
Liberty views at every corner. Two checks fail, and both stand in
``signoff/pending``:

* The top's Liberty views have 4 setup arcs on the AXI inputs more than
  5 ps pessimistic at every corner, worst ``s_axi_rready`` setup rise by
  13.90 ps at SS (8.05 at TT, 5.97 at FF). On the closure layouts the same
  four reached 6.10 ps at SS only.
* Flat timing reads the top's hold in shift mode at SS 6.5 ps below its
  sign-off on the partitions' views (into ``u_axi.write_data[0]``), from
  input delays that count from the mean clock arrival of every register.
  Flat timing passes at every corner.

What failed or went unchecked
-----------------------------

* **ECO budget sessions killed for memory.** The first ECO budget stage
  ran beside the 1.x top's ECO budgets and the 1.x lane's sign-off run,
  and the kernel ended two of its flat sessions. The stage failed with
  ``the func FF session did not finish`` and was run again alone.
* **Flat hold in shift at FF** is met by 4.5 ps on the AXI input
  ``s_axi_awvalid``, whose minimum input delay is 0 in both modes.
* **Not run:** ``make signoff-p2`` as one command from a fresh clone, the
  two extra DRC draws of ``make drc-seeds VARIANT=p2`` and
  ``signoff run --release``. The DRC draws ran on these layouts
  afterwards; the record Fresh-clone sign-off, release runs and further
  DRC draws gives them.
