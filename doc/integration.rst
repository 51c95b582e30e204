Integration
===========

Negombo-MCG is delivered as one hardened block, ``mcg_top``, with its two
hardened partitions (``mcg_lane``, four instances, and ``mcg_normgen``)
inside it. The risk accelerator places 16 of these engines. This page is
for the chip team. It covers what we hand over, what the fabric must drive
at the block's edges, and how software runs a job. The ports themselves are
in the :doc:`interface` document.

Hand-off views
--------------

Every level is handed over with the same set of views. The chip needs
only the top's. The partitions' views are delivered as well, because the
top is built from them and they carry the partitions' port budgets.

===============  ======================================  ================================================
View             Levels                                  Notes
===============  ======================================  ================================================
GDS              top (merged), lane, generator           the top's GDS contains the partitions and macros
LEF              top, lane, generator                    abstract with pins, routing blockages up to the
                                                         level's top routing layer, power pins
Liberty          top, lane, generator                    one per corner: SS (0.63 V, 100 C) and FF
                                                         (0.77 V, 0 C)
netlist          top, lane, generator                    Verilog, after scan stitching, with the macros
                                                         as instances
SPEF             top, lane, generator                    from the routed database
SDC              top, lane, generator                    one per mode (``func`` and ``shift``)
===============  ======================================  ================================================

``make handoff-mcg_top`` (likewise ``handoff-mcg_lane`` and
``handoff-mcg_normgen``) gathers a level's views in ``build/LEVEL/handoff/``
with their SHA-256 sums, once ``make signoff`` has built and signed off the
level. The views come from these targets and files:

===============  ===================================  ==============================================
View             Made by                              File
===============  ===================================  ==============================================
GDS              ``make final-LEVEL``                 ``LEVEL.gds``, merged from the cells' layouts
LEF              ``make views-LEVEL``                 ``LEVEL.lef``, abstract of the routed level
Liberty          ``make handoff-LEVEL``               ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,
                                                      ``LEVEL_FF.lib``, one session for each corner,
                                                      on the sign-off's parasitics of that corner
netlist          ``make final-LEVEL``                 ``LEVEL.v``, with fill and tap cells
SPEF             ``make final-LEVEL``                 ``LEVEL.spef``, extracted from the routed level
SDC              ``constraints/``                     ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
===============  ===================================  ==============================================

Each Liberty view is written from the functional constraints without their
``set_driving_cell`` lines, since the timing model would otherwise count the
clock port's driver into every arc, and with ``scan_en`` free so that both
modes are in it. The typical corner (TT) is made as well for power.

The hand-off Liberty views are written again after sign-off, on the
sign-off's own extraction, which sets a resistance on every cut layer where
the flow's extraction has none. The flow's views (``make views-LEVEL``, on
the flow's extraction) are the ones that the top is placed and signed off
with, and they are left as they are. Note that an output pin of a view
carries the load of the level's own wire to that pin as its capacitance,
and the load axis of its tables starts there. The placing level's timer adds
that capacitance to the load of the net that the pin drives, so a table is
read at the outside load plus the pin's capacitance.

``make handoff-checks`` holds each view to the level that it stands for:
the manifest against the folder, each LEF against the routed DEF (outline,
pins to one grid step, blockages), each netlist against one written afresh
from the routed database, each Liberty view against a timing session of the
level at its corner within 5 ps, and the top's sign-off on the partitions'
views against flat timing. The run record Hand-off views against their
levels gives the results and what they leave unchecked.

The top's LEF blocks the layers that the top routes on and has its power
pins on M9. The partitions' LEF views block M1 to M6 and have their power
pins on M6.

The 30 x 30 um keep-out at the northeast corner, from (467.50, 279.15) to
(497.50, 309.15) um, is free of cells and of wiring on M1 to M7. It is left
for the die's thermal diode and process monitor at the seam between
engines. The chip reaches it on M1 to M7 from the block's north or east
edge, neither of which carries a signal pin.
The top's power grid is not cut there. Three VDD and three VSS straps on M8
and three of each on M9 cross it, and one VSS bump of the pattern below sits
over it, so the diode and monitor must tolerate the grid above them. Beside
it, the top's rows up to 66 um to the west and the 7 um strip down to
``u_lane2`` hold only filler and tap cells (the hold ECO's DEF of release
1.2, whose 7 ECO cells stand at x under 300 um).

Fabric pins
-----------

The fabric must meet every signal pin of the top where the tables below
put it: on the same edge and layer, in the same order along the edge, and
at the same offset to the nanometre, since every pin stands on a routing
track of its layer. As the specification asks, the job descriptors
(``job_*``) and the results (``res_*``) come in on the west edge and the
AXI4-Lite port (``s_axi_*``) on the south edge. The core reset ``rst_n``
sits on the west edge with the two interfaces that it holds, and the AXI
phase and reset (``axi_clk_en``, ``axi_rst_n``), the clock and the scan
ports sit on the south edge. The west-edge pins are on M4 within the band
between the two western lanes, and the south-edge pins on M5 within the
centre column, because the top can only route over a partition on M7. The
:doc:`plan` document, section Floorplan, gives the reason and the sizes.
``clk`` is placed at the middle of the centre column.

The floorplan places every pin itself, in a fixed order and spread evenly
over its band, so the order does not move with the netlist. Up the west
edge from the south come the results, ``rst_n`` and the job descriptors.
Along the south edge from the west come the scan ports, the AXI phase and
reset, the read channel, ``clk`` and the write channel. The bits of every
bus rise with the offset. The tables are written from the routed top by
``scripts/pin_table.py``, and the floorplan check in CI holds the placed
top to them, so a pin that moves to another edge, layer or track fails the
check.

.. include:: fabric_pins.rst

Clocks and resets at the fabric
-------------------------------

The fabric drives ``clk`` at 800 MHz and ``axi_clk_en`` on ``clk``, high in
at most every other core cycle. The block's AXI clock rises at the end of
each core cycle in which ``axi_clk_en`` is high. The fabric's AXI master must run on
that same phase, that is, its 400 MHz clock must rise on the core edges
that end the cycles in which ``axi_clk_en`` is high. A master on the other
phase would leave 0.21 ns for the block's AXI inputs in place of 1.46 ns,
and no timing check at either level would catch it, because each side is
constrained on its own assumption.

The fabric may hold ``axi_clk_en`` low for any number of cycles, except
while either reset is low, when it must drive it high in every other cycle
(the Interface document, section Clocks and ports). The AXI reset is
counted in AXI edges, and the AXI side also sees the core reset only at AXI
edges.

Both resets are synchronous and active low. ``rst_n`` must be held low for
at least 4 core cycles and ``axi_rst_n`` for at least 2 AXI cycles (4 core
cycles, with ``axi_clk_en`` toggling). The :doc:`plan` document, section Resets,
derives these lengths, and the :doc:`interface` document, section Resets,
says what each reset does. After ``rst_n`` rises the block clears its sums
for 256 core cycles, and ``job_ready`` and the AXI ready outputs stay low
until the clear ends.

For scan, the tester drives ``clk`` at up to 100 MHz with ``scan_en``
high. ``scan_en`` must be low in functional operation.

The fabric's side of each interface is budgeted as external delays against
the block's clocks. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs
see 10 fF.

==================================================  =========  ===============  ==========
Ports                                               Clock      Delay            Mode
==================================================  =========  ===============  ==========
``job_*``, ``rst_n``, ``axi_clk_en``                ``clk``    550 ps           func
``res_*``                                           ``clk``    500 ps           func
``s_axi_*``, ``axi_rst_n``                          axi_clk    1,000 ps         func
every port                                          scan_clk   4 ns             shift
==================================================  =========  ===============  ==========

Partition budgets
-----------------

Every partition port is on ``clk`` and registered on both sides, with
budgets of 500 ps inside and 750 ps outside the partition, which the
:doc:`plan` document, section Partition port budgets, derives. Each
partition's Liberty views are written from its routed layout under those
constraints, so they carry the real delay inside the partition. The
:doc:`partitions` document, section Port budgets, gives the split that flat
timing measures in each lane placement. The top's own timing is closed against these views and checked
flat with the partitions' parasitics at both corners. Its worst setup path
at SS is a bank's one-cycle read-add-write, from the SRAM's read data
through the adder back to its write data, which is timed through the
SRAM's typical-only view, so it is the path that real memory views may
move first.

Software sequence
-----------------

After a core reset, software waits for the AXI port to accept a
transaction, which it does once the bank clear has ended. It can then read
``ID`` and ``CONFIG`` to check the block and its number of FMA pipes.

Table load. The inverse-CDF table must be loaded once after power-up,
before the first job. It keeps its contents through resets but not through
scan shift, after which software loads it again. A load cut short by a
reset must be repeated. The table is fitted by the model as the
Numerics document, section Inverse CDF, describes.

1. Write 1 to ``CTRL``.
2. Read ``STATUS`` until ``TBL_GRANT`` (bit 0) is set.
3. For each entry ``i`` from 0 to 127, write its low word to
   ``0x800 + 8i`` and then its high word to ``0x804 + 8i``. Entries 120 to
   127 are written as zero.
4. Write 0 to ``CTRL``.

Jobs. Each run descriptor prices one position and is laid out as the
Interface document, section Job descriptors, gives. Software forms
the per-underlying coefficients from the market data as the Numerics
document, sections Path step, Correlation and Scores, defines them. The
uniforms depend on the seed, the tag, the batch, the time step, the pair
and the underlying, so two jobs with the same seed and tag draw the same
paths. Give every job its own seed unless that is what is wanted. A done
record comes back when a job ends, and an error record for a descriptor
that failed the checks.

Drain. A drain descriptor returns the eight sums of each requested position
after every earlier job, and clears them if its clear bit is set. Each sum
is a signed 64-bit value in Q31.32, so its real value is the integer
divided by ``2^32``. With ``n`` the number of paths added into the position
since its last clear (the sum of ``B * N`` over its jobs), discount factor
``df`` and maturity ``Tm``:

===========  ========================================
Greek        Value
===========  ========================================
price        ``df * (G0 + G1) / n``
delta        ``df * (G2 + G5) / n``
vega         ``df * (G3 + G6) / n``
rho          ``df * (G4 - Tm*G0 + G7 - Tm*G1) / n``
===========  ========================================

Delta and vega are taken with respect to a relative shift of every spot
and a parallel shift of every volatility. For example, after one job with
``B = 10`` and ``N = 64`` at a position, ``n`` is 640. A ``G0`` word of
``0x000001F400000000`` is 500.0, so with ``df = 0.97`` the continuous part
of the price is 0.97 x 500.0 / 640 = 0.758.

Sign-off figures
----------------

The tables below are written by ``scripts/integration_figures.py`` from one
build folder and name the run that they come from. They are regenerated
with ``make integration-figures RUN_COMMIT=COMMIT`` (``BUILD`` as for
sign-off), which fails on any missing file or figure rather than leave a
table stale.

Clock insertion delay is the arrival at each sink from the top's ``clk``
pin, taken midway between early and late arrival, so the 5% OCV of the
constraints cancels out. A partition's sinks are its clock pin's arrival in
the top plus its own tree from that pin. The chip's tree balances the
block's ``clk`` pin against the fabric with these spans, and the last row
gives the span over every sink.

Each scan chain runs from ``scan_in[i]`` to ``scan_out[i]`` through the
partitions in the order given, then the top's own flops. The polarity is
that of the routed netlist, as traced by the scan shift check, and the
tester must take it from the delivered netlist after any later repair.

The bumps are the power sources of the top's sign-off, written by
``scripts/bumps.py`` into ``signoff/mcg_top.bumps.toml`` from the routed
top. Each 16 um pad lands on every M9 strap of its rail beneath it. The
rail current is the workload's total power over the supply. The static IR
limit of 3% per rail is shared out between the levels, because their drops
add. The block's own share is the top's drop plus that of its worst
partition, and the rest is left for the chip's package and grid down to the
bumps.

Power is that of the sign-off's workload at the typical corner. Each
partition instance counts with its own level's figure, and the top's own
share holds its cells and the eight bank SRAMs. The SRAMs' power is only
what their Liberty views give plus the 1.5 mW per active SRAM that the
specification asks us to assume, so every power and IR figure here is an
estimate.

.. include:: integration_figures.rst

Two-pipe derivative
-------------------

The derivative (release 2.0) is the same block at two FMA pipes a lane,
with its own lane and top layouts and release 1.1's generator layout
unchanged. Its pins, modes, software sequence and budgets are those above,
and ``CONFIG`` reports two pipes. Its fabric pins keep the 1.x order on the same
edges, at offsets measured on its own die (the table at the end of this
section), and a lane's update still reaches the farthest bank in 5
cycles.

Views. ``make handoff-p2`` gathers the views of ``mcg_lane_p2`` and
``mcg_top_p2`` from their signed-off layouts (the top's is its hold ECO,
``build/mcg_top_p2_eco1``, as in 1.x) into
``build/mcg_lane_p2/handoff/`` and ``build/mcg_top_p2/handoff/``, with the
file names of the modules (``mcg_lane.gds``, ``mcg_top_SS.lib`` and so on),
and writes ``build/handoff_p2/SHA256SUMS``. That manifest lists both
folders and names the generator's nine views by the SHA-256 sums of
release 1.1, since the chip already holds those files. ``make
handoff-checks VARIANT=p2`` holds the derivative's views to their levels
as above, and the generator's folder to the 1.1 sums. ``make handoff-p2``
gathers that folder too, from the 1.x layout and the derivative's run of
it. Every file but the GDS comes out with its 1.1 sum. The GDS merge
writes its dates into the file, so the generator's GDS is held to the
SHA-256 of its other bytes (``scripts/gds_sum.py``), which a merge in a
fresh clone gives as well.

Outline and keep-out. The top is 513.918 x 319.950 um (164,428 um2) and a
lane 198.072 x 137.430 um. The 30 x 30 um keep-out sits at the northeast
corner, from (483.918, 289.950) to (513.918, 319.950) um, with the same
rules as in 1.x: no cells and no wiring on M1 to M7, the M8 and M9 mesh
crossing it.

Power. The derivative draws about 189 mW on its workload, against 171 mW
in 1.x, and its top mesh has M8 and M9 straps every 5.2 um, so the top's
own static drop is lower than in 1.x. The tables below give the clock
insertion, rail currents, power by level and the IR share left to the
chip.

Partition budgets. The split between inside and outside is that of 1.x
(500 ps inside, 750 ps outside in ``func``). As in 1.x, the top's hold
ECO adds one cell on the top's side of each partition pin whose outside
hold share is under its margin (53 pins). The table measures the split in
flat timing in each of the four lane placements and at the generator, on
the sign-off's parasitics.

.. include:: port_budgets_p2.rst

.. include:: integration_figures_p2.rst

Fabric pins of the derivative's top:

.. include:: fabric_pins_p2.rst

Routes from each lane to each bank, with their routed length and cycle
count:

.. include:: floorplan_routes_p2.rst
