Hold ECO on the routed top
==========================

What it changes
---------------

The released top is the routed top with one delay or buffer cell added on
the top's side of each partition pin whose outside hold share is under the
ECO margin: 7 pins at release 1.2 and 53 at the two-pipe derivative.
Nothing else changes: the partitions' GDS, LEF and Liberty views are those
of their own layouts, and no start cell moves. Fill gives way to each cell
and goes back into the rest of its gap, and only the two nets of each added
cell (the pin's own net and the new one) are rerouted, apart from a jog of a
neighbouring net that the router may move for pin access.

Why
---

The top's hold repair stops once a path meets hold, not at the partitions'
port budgets (the Partitions document, section Port budgets). Without the
ECO, lane update bits of release 1.0 left the top's outside hold share short
at SS by up to 2.6 ps in ``make port-budgets``, although every flat slack
was positive.

How
---

``make eco`` runs two steps after the top's route and final stages:

1. ``make eco-budgets`` times the start layout flat, hold only, at SS and FF
   in both modes, on the flow's own extraction of every level
   (``scripts/port_budgets.tcl`` with ``BUDGET_LAYOUTS``), and writes every
   pin's share slacks to ``build/mcg_top_eco1/start_budgets/pins.tsv``.
2. ``hold_eco.tcl`` reads that table and picks every pin whose outside hold
   share is under the margin at SS or FF. For each it inserts a cell between
   the pin and the top's logic (after a partition output, before a partition
   input), places it on a span of fill nearest the top's first cell on the
   pin's worst hold path (within 10 um), and tries the kit's ``BUFx2`` and
   ``HB1xp67`` to ``HB4xp67`` in that order on the placement estimate, until
   the gain covers the need with 2 ps to spare. It then routes the touched
   nets incrementally, puts fill back, extracts as the final stage does and
   times every fixed pin again. It writes the database, DEF, netlist and SPEF
   only if every fixed pin reaches the margin at SS and FF, the setup through
   it stays positive and the worst setup slack falls by no more than 1 ps;
   otherwise it stops with an error and leaves only ``*.unchecked`` files.

The margin is 11.5 ps on the flow's extraction: the budget's own outside hold
share of 0 ps plus the gap between the flow's extraction and the sign-off on
a port path that the closure record measured (Cells that the layout adds,
section Crosstalk cures at the top: +5.3 ps against -6.2 ps on the hold path
from ``job_data[118]``). It stands in ``hold_eco.tcl``.

The ECO's log (``build/mcg_top_eco1/eco.log``) gives each pin's share before
and after, each trial, each added cell with its place and distance, and the
rerouted nets. ``signoff/mcg_top_eco1.toml`` signs the ECO top off under the
top's locked limits, with a ``[frozen]`` table against the routed top and goals
on the cells added, the cells moved and the nets rerouted.
``make check-eco-script`` runs the ECO on three start tables of
``tests/cases/eco`` that it must refuse. The release records in ``runs/``
hold the figures of each run.

The two-pipe derivative
-----------------------

The derivative's top has the same cause: with a port buffer at each of the
lane's scan inputs, the lane's own hold buffers sit inside, and the top's
repair left ``u_lane1/scan_in[3]`` short of its outside hold share.
``make eco VARIANT=p2`` runs the same two steps on ``build/mcg_top_p2`` and
writes ``build/mcg_top_p2_eco1``, with the same margin and the same script.
``signoff/mcg_top_p2_eco1.toml`` signs it off under the derivative top's
limits, frozen against its routed top, and ``make signoff-p2`` runs it after
the top. The partitions are not touched, and release 1.x builds as before.
