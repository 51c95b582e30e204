Floorplan and routed lengths
============================

The top is a 496.206 x 308.070 um die (1.61:1, long east-west) with a
2.16 um core margin. Four lanes fill the corners, the generator and the
bank ring share the centre column, and the front end sits in a band on the
west edge between ``u_lane0`` and ``u_lane1``. The floorplan scripts
derive this outline from the synthesised areas, which came out larger than
the plan's first estimate of about 400 x 250 um. Everything on this page
was read from the routed top (``build/mcg_top/final.def``) and its
extracted parasitics, as described under Reproducing the figures.

Floorplan as built
------------------

Coordinates are in microns from the die's south-west corner.

=================  ===============  ======  ===================  ===================  ===============
Instance           Master           Orient  Lower left           Upper right          Size
=================  ===============  ======  ===================  ===================  ===============
``u_lane0``        ``mcg_lane``     R0      (2.16, 174.19)       (191.38, 305.68)     189.22 x 131.49
``u_lane1``        ``mcg_lane``     MX      (2.16, 2.17)         (191.38, 133.66)     189.22 x 131.49
``u_lane2``        ``mcg_lane``     MY      (304.56, 139.63)     (493.78, 271.12)     189.22 x 131.49
``u_lane3``        ``mcg_lane``     R180    (304.56, 2.17)       (493.78, 133.66)     189.22 x 131.49
``u_normgen``      ``mcg_normgen``  R0      (199.78, 187.15)     (295.95, 305.68)     96.17 x 118.53
``g_bank[0]``      fakeram_256x64   MY      (199.37, 110.74)     (216.09, 152.74)     16.72 x 42.00
``g_bank[1]``      fakeram_256x64   R0      (226.10, 110.74)     (242.82, 152.74)     16.72 x 42.00
``g_bank[2]``      fakeram_256x64   MY      (252.83, 110.74)     (269.55, 152.74)     16.72 x 42.00
``g_bank[3]``      fakeram_256x64   R0      (279.56, 110.74)     (296.28, 152.74)     16.72 x 42.00
``g_bank[4]``      fakeram_256x64   MY      (199.37, 48.91)      (216.09, 90.91)      16.72 x 42.00
``g_bank[5]``      fakeram_256x64   R0      (226.10, 48.91)      (242.82, 90.91)      16.72 x 42.00
``g_bank[6]``      fakeram_256x64   MY      (252.83, 48.91)      (269.55, 90.91)      16.72 x 42.00
``g_bank[7]``      fakeram_256x64   R0      (279.56, 48.91)      (296.28, 90.91)      16.72 x 42.00
front band         region           \-      (2.16, 141.65)       (199.38, 166.15)     197.22 x 24.50
keep-out           M1 to M7, cells  \-      (466.21, 278.07)     (496.21, 308.07)     30.00 x 30.00
=================  ===============  ======  ===================  ===================  ===============

The banks stand in two rows of four, the north row above the south row
with a 19.8 um strip between them. Within a row each MY bank faces the R0
bank east of it across a 10.0 um channel, so every pair's pins meet the
pair's read-add-write logic in one channel. ``u_lane2`` ends 7.0 um below
the keep-out. ``u_front`` and ``u_seq`` are held to the front band, which
takes the west-edge fabric pins.

The open strips between facing blocks are:

=============  =============  ==============  ==========
Block          Block          Strip runs      Width (um)
=============  =============  ==============  ==========
``u_lane0``    ``u_normgen``  north-south     8.40
``u_normgen``  ``u_lane2``    north-south     8.61
``u_lane1``    bank ring      north-south     7.99
bank ring      ``u_lane2``    north-south     8.28
bank ring      ``u_lane3``    north-south     8.28
``u_lane3``    ``u_lane2``    east-west       5.98
``u_lane1``    ``u_lane0``    east-west       40.54
bank ring      ``u_normgen``  east-west       34.42
=============  =============  ==============  ==========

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
bank it finds the same four top registers, as the RTL has them:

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
the bit with the longest stage. A stage's length is the sum of the routed
lengths of every net on it. The length of a net is its whole routed wire,
branches to other sinks included, taken from the routed segments and not
from an estimate. On six nets that we compared it agrees with the router's
own wire length report within 0.1 um. The slack is the worst setup slack
of the bit's five stages at SS, with extracted parasitics, 5% OCV and the
partitions' routed timing views. Stage 5 ends at an SRAM pin whose setup
comes from the typical-only macro model, so its slack is an estimate.

=========  ====  ============  ==========  =================================  ============  =========  ======  =========  ==========
Lane       Bank  Bit           Total (um)  Stages 1 to 5 (um)                 Longest (um)  Registers  Cycles  Simulated  Slack (ps)
=========  ====  ============  ==========  =================================  ============  =========  ======  =========  ==========
u_lane0      0   upd_data[28]  355.5       236.0 / 50.7 / 10.6 / 33.0 / 25.2  236.0         4          5       5          761
u_lane0      1   upd_data[28]  380.4       236.0 / 62.6 / 5.4 / 39.0 / 37.4   236.0         4          5       5          761
u_lane0      2   upd_data[28]  368.6       236.0 / 59.1 / 6.7 / 6.0 / 60.9    236.0         4          5       5          761
u_lane0      3   upd_data[28]  354.1       236.0 / 55.0 / 6.1 / 26.1 / 30.9   236.0         4          5       5          761
u_lane0      4   upd_data[28]  362.4       236.0 / 58.9 / 51.2 / 5.0 / 11.2   236.0         4          5       5          761
u_lane0      5   upd_data[28]  377.9       236.0 / 61.3 / 9.6 / 40.2 / 30.8   236.0         4          5       5          761
u_lane0      6   upd_data[28]  336.9       236.0 / 33.6 / 4.6 / 8.8 / 53.9    236.0         4          5       5          761
u_lane0      7   upd_data[28]  354.7       236.0 / 52.7 / 21.3 / 9.6 / 35.1   236.0         4          5       5          761
u_lane1      0   upd_data[59]  269.9       39.4 / 205.2 / 4.1 / 11.1 / 10.1   205.2         4          5       5          771
u_lane1      1   upd_data[59]  283.4       39.4 / 181.7 / 11.3 / 39.0 / 11.9  181.7         4          5       5          775
u_lane1      2   upd_data[59]  249.9       39.4 / 182.5 / 11.4 / 6.2 / 10.5   182.5         4          5       5          769
u_lane1      3   upd_data[59]  253.0       39.4 / 182.5 / 3.5 / 11.8 / 15.7   182.5         4          5       5          777
u_lane1      4   upd_data[47]  253.2       50.6 / 145.1 / 38.5 / 7.8 / 11.3   145.1         4          5       5          802
u_lane1      5   upd_data[3]   282.1       136.0 / 49.5 / 5.0 / 80.3 / 11.4   136.0         4          5       5          833
u_lane1      6   upd_data[54]  259.6       39.6 / 171.4 / 3.6 / 6.7 / 38.3    171.4         4          5       5          782
u_lane1      7   upd_data[54]  272.5       39.6 / 180.7 / 6.7 / 6.3 / 39.2    180.7         4          5       5          768
u_lane2      0   upd_data[7]   319.8       194.1 / 48.3 / 28.9 / 6.8 / 41.8   194.1         4          5       5          808
u_lane2      1   upd_data[7]   311.8       194.1 / 46.1 / 8.9 / 24.9 / 37.7   194.1         4          5       5          799
u_lane2      2   upd_data[7]   289.9       194.1 / 28.5 / 4.9 / 5.3 / 57.2    194.1         4          5       5          808
u_lane2      3   upd_data[7]   307.3       194.1 / 32.5 / 5.1 / 9.0 / 66.7    194.1         4          5       5          808
u_lane2      4   upd_data[7]   344.2       194.1 / 55.2 / 50.9 / 29.7 / 14.3  194.1         4          5       5          808
u_lane2      5   upd_data[7]   355.6       194.1 / 59.6 / 5.2 / 34.4 / 62.4   194.1         4          5       5          808
u_lane2      6   upd_data[7]   291.9       194.1 / 16.9 / 16.1 / 27.9 / 37.0  194.1         4          5       5          808
u_lane2      7   upd_data[7]   267.5       194.1 / 27.9 / 5.3 / 14.0 / 26.3   194.1         4          5       5          808
u_lane3      0   upd_data[59]  262.8       42.1 / 195.4 / 4.1 / 11.1 / 10.1   195.4         4          5       5          790
u_lane3      1   upd_data[59]  268.0       42.1 / 163.7 / 11.3 / 39.0 / 11.9  163.7         4          5       5          851
u_lane3      2   upd_data[59]  234.7       42.1 / 164.6 / 11.4 / 6.2 / 10.5   164.6         4          5       5          854
u_lane3      3   upd_data[59]  237.7       42.1 / 164.6 / 3.5 / 11.8 / 15.7   164.6         4          5       5          856
u_lane3      4   upd_data[58]  236.1       38.2 / 160.8 / 7.0 / 7.3 / 22.8    160.8         4          5       5          843
u_lane3      5   upd_data[33]  260.8       49.0 / 144.8 / 6.7 / 30.4 / 29.9   144.8         4          5       5          779
u_lane3      6   upd_data[3]   313.0       123.0 / 141.0 / 9.1 / 12.1 / 27.8  141.0         4          5       5          900
u_lane3      7   upd_data[60]  228.0       36.1 / 144.4 / 7.7 / 7.3 / 32.5    144.4         4          5       5          854
=========  ====  ============  ==========  =================================  ============  =========  ======  =========  ==========

Cycles is the count from the trace (registers plus the SRAM's write edge)
and Simulated is the count from ``scripts/count_cycles.py``. They agree on
all 32 pairs. In short, as total routed length over longest stage in
microns:

===========  =========  =========  =========  =========  =========  =========  =========  =========
Lane         Bank 0     Bank 1     Bank 2     Bank 3     Bank 4     Bank 5     Bank 6     Bank 7
===========  =========  =========  =========  =========  =========  =========  =========  =========
u_lane0      356 / 236  380 / 236  369 / 236  354 / 236  362 / 236  378 / 236  337 / 236  355 / 236
u_lane1      270 / 205  283 / 182  250 / 182  253 / 183  253 / 145  282 / 136  260 / 171  272 / 181
u_lane2      320 / 194  312 / 194  290 / 194  307 / 194  344 / 194  356 / 194  292 / 194  268 / 194
u_lane3      263 / 195  268 / 164  235 / 165  238 / 165  236 / 161  261 / 145  313 / 141  228 / 144
===========  =========  =========  =========  =========  =========  =========  =========  =========

Where the distance is covered differs from the plan. The Plan document
(section Partition port budgets) expects the top's port register within a
channel width of the lane's pin, but the placer put the landing registers
with the rest of the crossbar in the centre column. For ``u_lane0`` and
``u_lane2``, whose update pins lie well north of the crossbar, stage 1
carries the whole distance (236 um and 194 um) and still meets timing in
the flat analysis with at least 761 ps to spare. For ``u_lane1`` and ``u_lane3`` the landing register
is within about 40 um of the pin and stage 2, from the landing register to
the bank request register, is the long one. The route registers stand
beside the request registers, so stage 3 is short on every route and adds
a cycle without covering distance. The plan's estimate of about 170 um for
the longest route was low, and the longest update stage is 236 um.

Normal bus
----------

The generator's ``nrm_data`` is landed in ``nrm_land_data`` at the
generator's edge and registered again in ``lane_nrm_data`` for each lane,
which the lane's own input register then takes. That is two top registers
and 3 cycles from the generator's output register to the lane's input
register. Every one of the 64 bits was traced in the same way, and the
table gives the bit with the longest stage for each lane.

===========  ============  ==========  ==================  ============  =========  ======  ==========
Lane         Bit           Total (um)  Stages 1 to 3 (um)  Longest (um)  Registers  Cycles  Slack (ps)
===========  ============  ==========  ==================  ============  =========  ======  ==========
u_lane0      nrm_data[19]  247.5       5.4 / 235.0 / 7.2   235.0         2          3       846
u_lane1      nrm_data[26]  301.5       5.6 / 288.7 / 7.2   288.7         2          3       775
u_lane2      nrm_data[17]  158.4       7.7 / 145.3 / 5.4   145.3         2          3       909
u_lane3      nrm_data[17]  158.9       7.7 / 145.3 / 5.9   145.3         2          3       922
===========  ============  ==========  ==================  ============  =========  ======  ==========

Here both registers sit where the plan puts them, one at the generator's
edge and one at the lane's, so the whole crossing is in stage 2. The
longest stage of the top, 288.7 um, is the one to ``u_lane1``. The bus has
no cycle bound of its own, and its 3 cycles are a small part of the
64-cycle credit loop that a lane's 16 credits cover.

Against the 8-cycle bound
-------------------------

The bound holds with margin. Every lane reaches every bank in 5 cycles, in
the trace and in simulation, which is 3 cycles inside the specification's
8. No stage comes near the clock period either. The worst update stage
(236 um, ``u_lane0`` to its landing register) has 761 ps of setup slack
at SS against a 1,250 ps period, and the longest stage of all (288.7 um,
the normal bus to ``u_lane1``) has 775 ps. Each stage therefore uses less
than half of its cycle, clock-to-output, uncertainty and setup included.
The 5 cycles are set by the number of registers, not by the length of the
wires.

Reproducing the figures
-----------------------

The tables come from the routed top of commit ``7fc62b7`` (``git log -1
--format=%h`` at the time of the run). The top was routed again at
``c69ea8a`` with its denser M8 and M9 grid, and the same run on that layout
gave the same longest stages (236.0 um to the banks, 288.7 um on the
normal bus) and slacks within 1 ps. They are made by:

.. code-block:: sh

   python3 scripts/count_cycles.py --build build/routes/cycles
   python3 scripts/routes.py --cycles build/routes/cycles/probe.log

The first simulates the RTL in a few minutes. The second reads the routed
DEF and SPEF of the top with the partitions' abstracts and SS timing views
in OpenROAD, traces 2,304 bit routes in about two minutes, and writes its
raw log and these tables to ``build/routes/``. It fails if an instance,
pin or net is missing, if a net on a route has no routed wire, if no chain
of registers joins a pin to its target, or if the trace and the simulation
disagree on a cycle count. ``--spef=`` leaves out the timing.

The check was seen to fail on two bad inputs kept in
``tests/cases/routes/``. The first is the routed DEF with the wire of the
net on ``u_lane0``'s ``upd_data[0]`` removed, which stops with "net ...
has no routed wire". The second names a lane that is not in the layout,
which stops with "instance u_lane9 is not in the layout".

.. code-block:: sh

   awk -f tests/cases/routes/unrouted_update_bit.awk build/mcg_top/final.def \
     > build/routes/unrouted_update_bit.def
   python3 scripts/routes.py --def build/routes/unrouted_update_bit.def --spef= --bits 1 \
     --out build/routes/unrouted
   python3 scripts/routes.py $(cat tests/cases/routes/wrong_lane.args) --out build/routes/wrong_lane

The tables leave out the position, Greek and valid bits of the update.
The position bits take the same registers as the data bits up to the route
register, but none of these bits were traced. Hold timing and the fast
corner were not checked here, and the wire inside a partition is not in
the lengths, although its delay is in the slack.
