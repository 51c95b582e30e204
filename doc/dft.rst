Scan
====

Every flop of Negombo-MCG is a scan flop on one of four chains, and every
level has the same scan ports: ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]``. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
The RTL has no scan logic of its own. It carries the ports, with the
outputs tied low, so that each partition's LEF and RTL agree from the start.

Insertion
---------

The flow inserts scan in two steps, at each level in turn.

#. After the floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the
   ``SDFHx1`` to ``SDFHx3`` of the same threshold, under its own name and
   with the same nets. Its ``SE`` pin goes to ``scan_en``.
#. After global placement, the flops are stitched by location. Each chain
   takes a vertical strip of the level with a quarter of its flops, and
   snakes through it in bands of 20 rows, so every link is a short hop. The
   last flop of a chain is never the first stage of a port or retiming
   register.
#. Once the clock tree is built, each chain keeps its flops but is put in
   clock-leaf order (``flow/scan_order.tcl``). The flops of one leaf follow
   each other, nearest first, and the chain steps from leaf to leaf in bands
   of one leaf's height across its strip.

The third step is there for hold. A link from one flop's ``QN`` to the next
flop's ``SI`` has no logic, so at FF it meets hold by only 15 to 17 ps when
both flops sit on one leaf, and any skew between two leaves comes straight
off that. Ordered by location alone, 6,333 of the lane's 11,733 links
joined two leaves, with up to 30 ps of skew between them, and 957 links
missed hold before repair. In leaf order 601 links cross a leaf, and hold
repair puts a third as many cells on the scan paths as before. The
generator goes from 4,196 crossings to 473 and the top's own flops from
1,156 to 181.

Clock gates are ``ICG`` cells with ``scan_en`` on their test enable, so in
shift every gate passes the clock, the AXI gate included. Every reset is
synchronous and reaches a flop only through its ``D`` pin, so shift does
not depend on it.

At the top, chain ``i`` runs from ``scan_in[i]`` through the chains ``i``
of ``u_lane1``, ``u_lane0``, ``u_normgen``, ``u_lane2`` and ``u_lane3``,
in that order, and then through the top's own flops to ``scan_out[i]``.
The order follows the partitions round the die from the south-west, where
the scan pins are, and is set by ``SCAN_PARTITION_ORDER`` in the top's
settings.

In the two-pipe derivative each scan input of the lane gets a port buffer
at its pin, because ``u_lane1`` takes its chains straight from the top's
ports and its first flops sit far from the pins. Without the buffer the
lane's wire to the first flop counted against the top's share of the port
budget, and ``scan_in[2]`` of ``u_lane1`` was 54 ps over it.

Inversions
----------

ASAP7's ``SDFH`` cells have only a ``QN`` output, so every flop on a chain
inverts. Repair and hold fixing can also put inverters on a link. A bit
therefore reaches ``scan_out[i]`` true or inverted depending on whether
the chain has an even or an odd number of inversions in total. The tester
must take this polarity from the delivered netlist, because a later repair
can change it. So far routing has added an even number of inverters to
every chain, so the polarity is the same in the placed and routed
netlists.

=================  ======================================  ==========================
Level              Polarity of chains 0 to 3               Inverters added by routing
=================  ======================================  ==========================
``mcg_lane``       true, true, true, inverted              12, 2, 14, 30
``mcg_normgen``    true, inverted, inverted, inverted      2, 2, 4, 28
``mcg_top``        inverted, true, true, inverted          50, 10, 62, 154
=================  ======================================  ==========================

Chain lengths
-------------

These are the lengths of the placed and routed netlists of every level,
measured by the scan shift check on the routed netlists of commit 8148f55.
Stitching fixes them, and routing has not changed them.

=================  =======  =======  =======  =======  ======
Level              Chain 0  Chain 1  Chain 2  Chain 3  Flops
=================  =======  =======  =======  =======  ======
``mcg_lane``       2,934    2,934    2,934    2,935    11,737
``mcg_normgen``    1,710    1,711    1,711    1,711    6,843
``mcg_top`` own    1,247    1,248    1,248    1,248    4,991
``mcg_top`` chain  14,693   14,695   14,695   14,699   58,782
=================  =======  =======  =======  =======  ======

The top's chain adds four lane chains, the generator's chain and its own
flops. For example, chain 0 is 4 x 2,934 + 1,710 + 1,247 = 14,693 flops.
At 100 MHz one load of the longest chain takes 147 us.

Shift check
-----------

``scripts/scan_shift.py`` checks the chains of a stitched netlist in two
steps.

First it traces each chain backwards from ``scan_out[i]``, through
buffers, inverters and scan flops, to its start. At the top it steps into
a partition's own chain where a link leaves one, reading that partition's
netlist. It fails on a chain that does not start at ``scan_in[i]``, on a
link driven by anything else, on a flop that is on no chain or on two, on
a partition chain used twice or not at all, and on partitions passed out
of the order above. It counts the flops and inversions of each chain.

Then it shifts every chain at once in the simulator, at gate level and in
four states. The inputs are held as in the ``shift`` mode: ``scan_en`` and
both resets high, every other input low, and ``clk`` running at 10 ns.
Each chain gets its own pattern, a 64-bit run of 0011 followed by
pseudo-random bits seeded by the chain number, so a crossed chain shows.
The shift runs for twice the longest chain plus 64 cycles. From cycle
``L`` of a chain of ``L`` flops on, every ``scan_out[i]`` sample must equal
the bit shifted in ``L`` cycles earlier, inverted if the chain inverts. An
unknown bit after that flush fails, as does any mismatch. A failure names
the chain, the first wrong cycle and, where the wrong stream still
follows the pattern, the length and polarity that it shows.

The simulation has no delays. It shows that every chain is connected and
clocked in shift, with the polarity that the trace gives, and leaves shift
timing to the sign-off timing checks in the ``shift`` mode.

The kit's Verilog models cover the RVT cells only, while the netlists use
LVT and SLVT. The script therefore writes a model of every cell used from
its Liberty function at run time, under the build folder. Flops and clock
gates are modelled from the Liberty ``ff`` group and the clock-gate pins.
The SRAMs use the project's models in ``models/``.

Running it
----------

==========================================  ================================================
Command                                     What it does
==========================================  ================================================
``make scan-shift``                         every level, on the routed netlists
``make scan-shift-mcg_top``                 one level, here the top with its partitions
``make scan-shift NETLIST_STAGE=placed``    every level, on the placed netlists
``make scan-shift-self-test``               the bad cases below, which must all fail
==========================================  ================================================

Each run writes ``report.txt`` to ``build/scan/LEVEL.STAGE/``, with the
chain table, the netlists read with their checksums, and the simulation's
cycles, time and memory. The simulator's command is ``SCAN_SIM`` in the
tools' make include.

The self-test runs three hand-written netlists from ``tests/cases/scan``:
a chain that ends on a tie cell, a flop that shifts from another chain,
and a chain behind a clock gate whose test enable is tied low. The first
two fail in the trace and the third in the shift, as unknown bits. It then
breaks the lane's real netlist twice. It moves one ``SI`` pin of chain 1
onto a net of chain 2, and it puts an inverter into a link of chain 3.
The trace must reject the first and count the extra inversion of the
second, and the shift, run with the intact netlist's lengths and
polarities, must fail on chain 1 and chain 3. CI runs the self-test and
the partitions' placed netlists after placing them.

Run time
--------

Measured at commit 1feb0d2 with four simulator threads, for the whole
command (netlist reading, trace and simulation).

=================  =========  ===================  ============  ===================
Level              Stage      Cycles simulated     Wall time     Peak memory
=================  =========  ===================  ============  ===================
``mcg_lane``       placed     5,934                7 s           0.2 GB
``mcg_normgen``    placed     3,486                5 s           0.1 GB
``mcg_top``        placed     29,462               15 s          0.5 GB
``mcg_lane``       routed     5,934                9 s           0.3 GB
``mcg_normgen``    routed     3,486                7 s           0.2 GB
``mcg_top``        routed     29,462               22 s          1.2 GB
``mcg_lane``       self-test  2 x 5,934            27 s          0.3 GB
=================  =========  ===================  ============  ===================

The top is simulated flat with its partitions' netlists, about 290,000
cells, and is fast enough for CI. The simulator's ``scan_out``
stream for the generator's placed netlist was also compared once with
Icarus Verilog's, which took 8 minutes, and the two were identical.
