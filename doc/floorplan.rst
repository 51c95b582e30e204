Floorplan and routed lengths
============================

.. include:: floorplan_routes.rst
   :start-after: .. figures-start
   :end-before: .. figures-end

The top is a |die| die (|die aspect|, long east-west) with a
|core margin| core margin. Four lanes fill the corners, the generator and
the bank ring share the centre column, and the front end sits in a band on
the west edge between ``u_lane0`` and ``u_lane1``. The floorplan scripts
derive this outline from the synthesised areas, which came out larger than
the plan's first estimate of about 400 x 250 um. The tables on this page,
and the sizes and slacks quoted with them, were read from the routed top
of commit |routes commit| (``mcg_top/final.def``) and its extracted
parasitics, as described under Reproducing the figures.

Floorplan as built
------------------

Coordinates are in microns from the die's south-west corner.

.. include:: floorplan_routes.rst
   :start-after: .. instances-table-start
   :end-before: .. instances-table-end

The banks stand in two rows of four, the north row above the south row
with a |bank row gap| strip between them. Within a row each MY bank faces
the R0 bank east of it across a |bank pair channel| channel, so every
pair's pins meet the pair's read-add-write logic in one channel.
``u_lane2`` ends |lane2 to keep-out| below the keep-out. ``u_front`` and
``u_seq`` are held to the front band (``front_band``), which takes the
west-edge fabric pins.

The open strips between facing blocks are:

.. include:: floorplan_routes.rst
   :start-after: .. strips-table-start
   :end-before: .. strips-table-end

Every plain channel between partitions is within the specification's
12 um. The two wide strips are not plain channels. The one between the
western lanes holds the front band, and the one between the bank ring and
the generator holds the top's own logic.

Update routes
-------------

An update leaves a lane on ``upd_data``, ``upd_pos`` and ``upd_greek``. We
follow it from the lane's pin, register by register, to the write data pin
(``wd_in``) of the bank's SRAM. The trace reads the register chain from
the netlist and takes the chain with the fewest registers, which is the one
an update takes when no other lane competes for the bank. On every lane and
bank it finds the same four top registers, as the RTL has them, and the
trace fails if any route passes other registers:

=====  ============================================  ==========
Stage  Ends at                                       Clock edge
=====  ============================================  ==========
1      landing register (``u_xbar.g_land[L]``)       1
2      bank request register (``u_xbar.req_data``)   2
3      route register (``u_xbar.stage_data``)        3
4      bank hold register (``u_bank.hold_data``)     4
5      SRAM write data pin (``wd_in``)               5
=====  ============================================  ==========

The lane's own output register launches at edge 0, so an update is written
5 cycles after it, which is what ``scripts/count_cycles.py`` measures in
simulation. Stage 1 starts at the lane's pin, so the few microns inside the
lane are not counted.

We trace all 64 data bits. They take the same registers and differ only in
where their cells were placed, so for each lane and bank the table gives
the bit with the longest stage (on a tie, the longer total). A stage's
length is the sum of the routed lengths of every net on it. The length of
a net is its whole routed wire, branches to other sinks included, taken
from the routed segments and not from an estimate. The slack is the worst
setup slack of the bit's five stages at SS, with extracted parasitics, 5%
OCV and the partitions' routed timing views. Stage 5 ends at an SRAM pin
whose setup comes from the typical-only macro model, so its slack is an
estimate.

.. include:: floorplan_routes.rst
   :start-after: .. update-table-start
   :end-before: .. update-table-end

Cycles is the count from the trace (registers plus the SRAM's write edge)
and Simulated is the count from ``scripts/count_cycles.py``. The trace
fails unless they agree on all 32 pairs. In short, as total routed length
over longest stage in microns:

.. include:: floorplan_routes.rst
   :start-after: .. totals-table-start
   :end-before: .. totals-table-end

Where the distance is covered differs from the plan. The Plan document
(section Partition port budgets) expects the top's port register within a
channel width of the lane's pin, but the placer put every landing register
in the centre column with the rest of the crossbar. For ``u_lane0`` the
longest bits are landed between the two bank rows, well south of the
lane's update pins, so stage 1 carries most of the distance. The other
three lanes land their longest bits at the side of the centre column that
faces the lane, so stage 1 is shorter and stage 2 is the long one. A landing
register's output reaches the request registers of all eight banks, and
the whole of that buffered net counts in stage 2. The route registers
stand beside the request registers, so stage 3 is short on every route and
adds a cycle without covering distance.

On bank 7, stage 5 passes a repair buffer whose net also feeds other
cells, and the whole of that net is counted. Stage 5 is then the longest
stage of the routes from ``u_lane2`` and ``u_lane3`` to that bank,
although the wire from the hold register to the pin is shorter. The plan's
estimate of about 170 um for the longest route was low, and the longest
update stage is |longest update stage|.

Normal bus
----------

The generator's ``nrm_data`` is landed in ``nrm_land_data`` at the
generator's edge and registered again in ``lane_nrm_data`` for each lane,
which the lane's own input register then takes. That is two top registers
and 3 cycles from the generator's output register to the lane's input
register. Every one of the 64 bits was traced in the same way, and the
table gives the bit with the longest stage for each lane.

.. include:: floorplan_routes.rst
   :start-after: .. normal-table-start
   :end-before: .. normal-table-end

Here both registers sit where the plan puts them, one at the generator's
edge and one at the lane's, so the whole crossing is in stage 2. The
stages to ``u_lane0`` and ``u_lane1`` share the buffered nets that carry a
bit west from the generator, so their lengths differ only in the last few
microns. The longest stage of the top, |longest stage|, is on
|longest stage route|. The bus has no cycle bound of its own, and its 3
cycles are a small part of the 64-cycle credit loop that a lane's 16
credits cover.

Against the 8-cycle bound
-------------------------

The bound holds with margin. Every lane reaches every bank in
|update cycles| cycles, in the trace and in simulation, which is
|update margin| cycles inside the specification's 8. No stage comes near
the clock period either. The longest update stage (|longest update stage|,
stage |longest update stage number| of the updates from
|longest update lane|) has |longest update slack| of setup slack at SS
against a 1,250 ps period, and the longest stage of all
(|longest stage|, |longest stage route|) has |longest stage slack|. The
least slack of any timed stage is |worst stage slack|, on
|tightest stage route|, so no timed stage takes more than
|largest cycle share| of its cycle, clock-to-output, uncertainty and setup
included. The cycle count is set by the number of registers, not by the
length of the wires.

Reproducing the figures
-----------------------

The tables and the figures quoted with them are written by one make target,
from the routed top of a build and a simulation of the RTL in the working
tree, which must be that of the build's commit:

.. code-block:: sh

   make floorplan-routes BUILD=/path/to/build COMMIT=f0a1301 ROUTES_OUT=build/routes

``BUILD`` is only read. It must hold the routed top
(``mcg_top/final.def`` and ``final.spef``) and the partitions' abstracts
and SS timing views. The target first runs ``scripts/count_cycles.py``
into ``ROUTES_OUT``. Then ``scripts/routes.py`` reads the routed DEF and
SPEF in OpenROAD, traces 2,304 bit routes, times every stage of the bit
that stands for each pair, and writes its raw log and a full summary,
floorplan included, to ``ROUTES_OUT``. For commit ``f0a1301`` the make
target took 5 minutes 13 seconds and 5 minutes 20 seconds in two runs on a
shared machine, about 3 minutes of each in the simulation and 2 in the
trace.

The trace fails if an instance, pin or net is missing, if a net on a route
has no routed wire, if no chain of registers joins a pin to its target, if
the routes of a kind pass different registers, or if the trace and the
simulation disagree on a cycle count. It also fails if the commit is
unknown or its RTL differs from the RTL that was simulated, and it writes
no tables unless every pair has its lengths, its stage slacks and its
simulated count. ``--spef=`` leaves out the timing, which the tables
need.

The trace was seen to fail on two bad inputs kept in
``tests/cases/routes/``. The first is the routed DEF with the wire of the
net on ``u_lane0``'s ``upd_data[0]`` removed, which stops with "net ...
has no routed wire". The second names a lane that is not in the layout,
which stops with "instance u_lane9 is not in the layout". Both were run
on the routed top of commit ``f0a1301``:

.. code-block:: sh

   awk -f tests/cases/routes/unrouted_update_bit.awk BUILD/mcg_top/final.def \
     > build/routes/unrouted_update_bit.def
   python3 scripts/routes.py --build BUILD --def build/routes/unrouted_update_bit.def \
     --spef= --bits 1 --out build/routes/unrouted
   python3 scripts/routes.py --build BUILD $(cat tests/cases/routes/wrong_lane.args) \
     --out build/routes/wrong_lane

The tables are written only from a complete trace. CI runs the writer on
a trace log cut down to the bit of each pair that the tables show, and on
the same log with the stage slacks of one pair taken out, which it must
refuse with "the note's tables would be incomplete".

The tables leave out the position, Greek and valid bits of the update.
The position bits take the same registers as the data bits up to the route
register, but none of these bits were traced. Hold timing and the fast
corner were not checked here, and the wire inside a partition is not in
the lengths, although its delay is in the slack. The lengths were compared
with the router's own wire length report on six nets at an earlier layout,
where they agreed within 0.1 um, and that comparison was not repeated on
this one.
