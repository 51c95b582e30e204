Partitions
==========

The top instantiates four path lanes (``mcg_lane``, ``u_lane0`` to
``u_lane3``) and one normal generator (``mcg_normgen``, ``u_normgen``),
each a hardened partition. Every partition port is registered on both
sides, and each registered valid/ready stage on the way is a two-entry
skid buffer, so ready is always a flop and no word is lost under
back-pressure. All partition ports are on ``clk``; each partition has
``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Lane
----

=================  =====  =====  ===================================================
Port               Dir    Width  Use
=================  =====  =====  ===================================================
``job_valid``      in     1      job word valid
``job_ready``      out    1      job word accepted
``job_last``       in     1      command word (last of the job)
``job_data``       in     64     job word
``nrm_valid``      in     1      normal word valid (no ready, credit based)
``nrm_data``       in     64     bits 31:0 even path, 63:32 odd path (FP32)
``nrm_credit``     out    1      one pulse per normal word consumed
``upd_valid``      out    1      update valid
``upd_ready``      in     1      update accepted
``upd_data``       out    64     batch sum of one Greek (Q31.32)
``upd_pos``        out    8      position
``upd_greek``      out    3      Greek, also the bank
``sts_busy``       out    1      a job is loaded or running
``sts_done``       out    1      one-cycle pulse when the job ends
``sts_tag``        out    8      tag of the current job
=================  =====  =====  ===================================================

Job words. The sequencer sends the run descriptor as 64-bit halves, low
half first (D0[63:0], D0[127:64], D1[63:0], ...), all with ``job_last``
low, then one command word with ``job_last`` high: ``job_data[0] = 1``
starts the job, 0 discards what was sent. The lane raises ``job_ready``
only while it is idle and out of reset. ``sts_busy`` rises with the first
job word and falls the cycle after ``sts_done``, or after a discard.

Normals. The lane consumes one bus word per pair of paths and underlying,
in the order batch, time step, pair, underlying. Its buffer holds
``NRM_DEPTH = 16`` words, and the generator starts with that many credits
for each lane after reset. The lane pulses ``nrm_credit`` once for each
word it takes out of its buffer.

The lane takes any FP32 value in a normal word and applies the rules of
the Numerics document to it, in the path step, the comparisons and
``zq``, although the generator's normals stay below ``2^11`` in magnitude.
A normal of ``2^65``, for example, gives ``zq = 32767`` and one of
``-2^65`` gives ``-32768``, while the path step takes both into ``x`` and
``tv`` as it would any other operand. Infinities, NaNs and subnormals
follow the same rules.

Updates. After the last path of each batch has passed the payoff, the lane
sends eight updates, Greek 0 to 7, each carrying the batch sum of that
Greek at the job's position. ``sts_done`` pulses in the cycle after the
last update of the last batch is accepted.

Reset. ``rst_n`` must stay low for at least 4 cycles. It drops a job in
intake or running together with its remaining updates and empties the
normal buffer, and a normal word that arrives while ``rst_n`` is low is
dropped without a credit. From the cycle after the first edge that
samples ``rst_n`` low, ``job_ready``, ``nrm_credit``, ``upd_valid``,
``sts_busy`` and ``sts_done`` are low. ``job_ready`` rises in the second
cycle after ``rst_n`` rises, and the other four stay low until a job
arrives. ``upd_valid`` is high only while a started job still has updates
to send, so nothing leaves the update port between jobs. ``sts_tag`` is
undefined until the first job word after a reset.

Normal generator
----------------

=================  =====  =====  ===================================================
Port               Dir    Width  Use
=================  =====  =====  ===================================================
``cfg_valid``      in     1      context word valid
``cfg_ready``      out    1      context word accepted
``cfg_lane``       in     2      lane whose context is written
``cfg_addr``       in     6      context address
``cfg_data``       in     64     context word
``tbl_valid``      in     1      table write
``tbl_addr``       in     7      table entry
``tbl_data``       in     64     table word
``tbl_busy``       out    1      a context is started and not finished, or a
                                 word is in the pipeline
``nrm_valid``      out    4      one-hot: the bus word is for this lane
``nrm_data``       out    64     bits 31:0 channel A (even path), 63:32 channel B
``nrm_credit``     in     4      credits returned by each lane
=================  =====  =====  ===================================================

Context addresses: 0 is the seed (D0[127:64]), 1 is D0[63:0] (tag, ``U``,
``N``, ``B``, ``T``), ``16 + 2u`` and ``17 + 2u`` are E2[63:0] and
E2[127:64] of underlying ``u``, and 63 is the command (``cfg_data[0] = 1``
starts, 0 discards). After a start the generator produces
``B * T * (N/2) * U`` words for that lane in the lane's order, one per
credit, then the context is finished. It serves the lanes in turn, at most
one word per cycle in all and at most one word every four cycles for any
lane, so the correlation sum of a lane has four cycles to close. A table
write (``tbl_valid``) stores ``tbl_data`` into entry ``tbl_addr`` of both
tables; the top sends one only while ``tbl_busy`` is low and no lane is
busy.

Port budgets
------------

Every partition port is registered on both sides, and each partition's
sign-off holds its ports to a share of the period. The top's part of a path
(its register, its route and any logic up to the pin) gets 60% and the
partition's part 40%, in both modes:

=====  ========  ==============  ===============
Mode   Period    Inside          Outside
=====  ========  ==============  ===============
func   1.25 ns   500 ps          750 ps
shift  10 ns     4,000 ps        6,000 ps
=====  ========  ==============  ===============

For hold the outside share is 0 ps: the partition must hold its own inputs
when data arrives at the reference edge, and the top must hold a partition
output that changes at that edge plus the hold uncertainty. Both shares
count from the mean clock arrival at the partition's registers, midway
between early and late arrival, as the sign-off's budgets do. Clock
uncertainty is charged to the partition in both directions, because the
partition's own constraints put it there.

Measuring the split
~~~~~~~~~~~~~~~~~~~

``make port-budgets`` runs four flat sessions of the top (func and shift,
at SS and FF), each as in flat timing, with every level's netlist and
parasitics. For every pin of every partition instance it takes the worst
setup and the worst hold path through that pin, and splits the path where
it crosses the edge. The timer has no point at a hierarchical pin, so the
split falls on the leaf pin on the partition's side of the crossing net:
the first cell of an input, the last cell of an output. The wire of that
net therefore counts outside. In the lane the first or last cell sits
4.4 um from the pin (median over all 231 pins). The scan pins are the
exception, with up to 172 um of the lane's own wire counted outside.

For example, ``upd_valid`` of ``u_lane1`` leaves the lane's port buffer
153.5 ps after the lane's reference, so the partition's part is
153.5 + 40 = 193.5 ps. The path has 298.4 ps of setup slack, which leaves
1,250 - 298.4 - 193.5 = 758.1 ps for the top's part, 8.1 ps over its
share.

``scripts/port_budgets.py`` groups the pins by interface, as the port
tables above name them, and fails when any pin of any placement exceeds a
share, when a session is missing, or when a group has no timed pin in a
session. ``scan_en`` is held by case analysis in both modes and is listed
as constant. The four sessions run side by side with one thread each and
take about 26 minutes.

Results
~~~~~~~

The tables below are the output of ``scripts/port_budgets.py`` (commit
``58672ba``) from ``make port-budgets`` on the routed layouts of commit
``c69ea8a``, the first full pass. Setup is at SS and hold at FF. Each cell
gives the worst slack of the group's pins in that placement.

===================  =====  ======  =======  ================  ===============  ================  ================
Group                Mode   Inside  Outside  u_lane0 (R0)      u_lane1 (MX)     u_lane2 (MY)      u_lane3 (R180)
===================  =====  ======  =======  ================  ===============  ================  ================
job words            func   500.0   750.0    +478.6 / +81.4    +532.5 / +72.9   +464.2 / +104.5   +315.0 / +131.5
normals and credits  func   500.0   750.0    +867.4 / +53.9    +859.7 / +60.7   +879.3 / +59.8    +887.2 / +60.2
updates              func   500.0   750.0    +501.6 / +62.2    +298.4 / +43.3   +576.5 / +35.3    +420.3 / +41.2
status               func   500.0   750.0    +858.2 / +52.6    +859.4 / +57.7   +668.1 / +59.4    +742.3 / +82.8
reset                func   500.0   750.0    +674.0 / +84.4    +712.2 / +71.7   +715.0 / +71.3    +715.7 / +70.3
scan                 func   500.0   750.0    +624.3 / +162.4   +291.8 / +45.9   +680.9 / +159.6   +682.4 / +75.8
job words            shift  4000.0  6000.0   +9228.6 / +81.4   +9282.5 / +72.9  +9214.2 / +104.5  +9065.0 / +131.5
normals and credits  shift  4000.0  6000.0   +9617.4 / +53.9   +9609.7 / +60.7  +9629.3 / +59.8   +9637.2 / +60.2
updates              shift  4000.0  6000.0   +9251.6 / +62.2   +9048.4 / +43.3  +9326.5 / +35.3   +9170.3 / +41.2
status               shift  4000.0  6000.0   +9608.2 / +52.6   +9609.4 / +57.7  +9418.1 / +59.4   +9492.3 / +82.8
reset                shift  4000.0  6000.0   +9424.0 / +84.4   +9462.2 / +71.7  +9465.0 / +71.3   +9465.7 / +70.3
scan                 shift  4000.0  6000.0   +9374.3 / +162.4  +5592.4 / +44.7  +9430.9 / +159.6  +9432.4 / +75.8
===================  =====  ======  =======  ================  ===============  ================  ================

The largest part of any path that the top and the partition take, at SS
(outside / inside, in ps):

===================  =====  =============  ==============  =============  ==============
Group                Mode   u_lane0 (R0)   u_lane1 (MX)    u_lane2 (MY)   u_lane3 (R180)
===================  =====  =============  ==============  =============  ==============
job words            func   577.7 / 209.8  520.6 / 205.9   587.5 / 212.5  737.6 / 205.0
normals and credits  func   176.4 / 206.7  189.6 / 200.7   165.9 / 204.8  163.0 / 201.5
updates              func   545.8 / 313.6  758.1 / 316.5   398.0 / 320.8  636.1 / 311.9
status               func   177.6 / 272.2  161.5 / 277.2   317.6 / 264.3  264.1 / 272.1
reset                func   188.1 / 387.9  157.8 / 380.0   149.4 / 385.6  151.2 / 383.1
scan                 func   470.2 / 186.0  794.8 / 204.5   400.9 / 185.0  413.4 / 186.0
job words            shift  577.7 / 209.8  520.6 / 205.9   587.5 / 212.5  737.6 / 205.0
normals and credits  shift  176.4 / 206.7  189.6 / 200.7   165.9 / 204.8  163.0 / 201.5
updates              shift  545.8 / 313.6  758.1 / 316.4   398.0 / 320.8  636.1 / 311.9
status               shift  177.6 / 272.2  161.5 / 277.2   317.6 / 264.3  264.1 / 272.1
reset                shift  188.1 / 387.9  157.8 / 380.0   149.4 / 385.6  151.2 / 383.1
scan                 shift  470.2 / 186.0  4244.3 / 204.5  400.9 / 185.0  413.4 / 186.0
===================  =====  =============  ==============  =============  ==============

===================  =====  ======  =======  ================
Group                Mode   Inside  Outside  u_normgen (R0)
===================  =====  ======  =======  ================
lane contexts        func   500.0   750.0    +365.9 / +87.7
table load           func   500.0   750.0    +775.6 / +60.4
normals and credits  func   500.0   750.0    +523.4 / +52.6
reset                func   500.0   750.0    +745.8 / +88.9
scan                 func   500.0   750.0    +670.9 / +162.4
lane contexts        shift  4000.0  6000.0   +9115.9 / +87.7
table load           shift  4000.0  6000.0   +9525.6 / +60.4
normals and credits  shift  4000.0  6000.0   +9273.4 / +52.6
reset                shift  4000.0  6000.0   +9495.8 / +88.9
scan                 shift  4000.0  6000.0   +9420.9 / +162.4
===================  =====  ======  =======  ================

===================  =====  ==============
Group                Mode   u_normgen (R0)
===================  =====  ==============
lane contexts        func   633.8 / 328.4
table load           func   265.7 / 208.7
normals and credits  func   507.3 / 221.5
reset                func   156.5 / 347.7
scan                 func   387.9 / 234.7
lane contexts        shift  633.8 / 328.4
table load           shift  265.7 / 208.7
normals and credits  shift  507.3 / 221.5
reset                shift  156.5 / 347.7
scan                 shift  387.9 / 234.7
===================  =====  ==============

Hold was checked at SS as well. The least outside hold margin is -1.7 ps
at SS and +0.3 ps at FF, both on ``upd_data[52]`` of ``u_lane2``, and the
least inside margin is +24.7 ps at SS and +8.5 ps at FF on ``scan_in[2]``
of ``u_lane1``. The lane's own sign-off gives +8.9 ps of hold at FF, so the
inside figures agree with it. The largest inside part, 387.9 ps on
``rst_n``, stays within the 500 ps share in every placement.

Every flat slack is positive, but four pins of the lanes miss a share:

=============  ============  =====  ===========  ==================  ========
Instance       Pin           Mode   Check        Top's part          Miss
=============  ============  =====  ===========  ==================  ========
``u_lane1``    scan_in[1]    func   setup, SS    794.8 of 750 ps     44.8 ps
``u_lane1``    upd_valid     func   setup, SS    758.1 of 750 ps     8.1 ps
``u_lane1``    scan_in[0]    func   setup, SS    755.7 of 750 ps     5.7 ps
``u_lane2``    upd_data[52]  both   hold, SS     -1.7 ps margin      1.7 ps
=============  ============  =====  ===========  ==================  ========

The top is closed against the partitions' routed timing views, which give
the real inside delay (about 200 ps of the 500 ps share), so nothing in the
top's flow keeps its own part to 750 ps. These misses are where its repair
used the room that the partition left.

Where the top uses most of its share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normal and update buses use little of the outside share. ``nrm_data``
needs at most 176 ps in any lane and ``upd_data`` at most 325 ps, because
the normal bus is landed at the generator's edge and the updates at the
lane's landing register. The long crossings of the normal bus to the
western lanes and of the updates to the far banks lie between two top
registers, as the Floorplan and routed lengths note shows, and so fall
outside every partition budget. The job words have no such register.
``job_data`` of ``u_lane3`` runs 213 um from the sequencer's word register in the front
band at (182.2, 150.7) um to the lane's pin at (304.6, 59.7) um and takes
574 ps, the most of any data bus.

The handshake lines are different. Each valid/ready stage of the top is a
two-entry skid buffer, and the partition's ready or valid is decoded there
into the load enable of 64 or more data and spare registers. After its
route, such a line passes three or four levels of enable buffering
(fan-outs of 13 to 42) before it reaches a register. That is why
``job_ready``, ``upd_valid``, ``cfg_ready`` and ``nrm_valid`` take 500 to
760 ps in the top while the data bits of the update, normal and context
interfaces take 120 to 330 ps. The tightest cases are:

* ``job_ready`` of ``u_lane3`` (R180), 737.6 ps. The lane's pin is on its
  west edge at (304.6, 63.0) um and the sequencer's skid buffer for it is
  in the front band at (177.7, 153.6) um, 218 um away. The route takes
  five buffers and 218 ps, and the enable tree of ``u_seq.g_lane[3].u_job``
  another 441 ps. ``u_lane3`` is the lane farthest from the front band.
* ``upd_valid`` of ``u_lane1`` (MX), 758.1 ps. The landing registers
  ``u_xbar.g_land[1]`` stand 30 um east of the pin at (191.3, 43.7) um, but
  the AND that forms their load enable was placed beside the crossbar at
  (229.9, 156.1) um. The line runs 112 um north through four buffers
  (244 ps), and the enable tree comes back south (426 ps), with three hold
  buffers (69 ps) at the register's input.
* ``scan_in`` of ``u_lane1`` in func. Each chain enters the top at the
  south edge and goes straight into ``u_lane1``, the first partition of
  every chain, with no top register in between. The top's functional
  constraints give the scan ports 550 ps outside, which its sign-off
  requires, and the route from the pin at (293.3, 0) um to the lane's pin
  at (191.3, 132.8) um, about 235 um with four buffers, adds 200 ps. In
  shift the same path takes 4,244 of 6,000 ps.
* ``cfg_ready`` of ``u_normgen``, 633.8 ps, into the sequencer's context
  skid buffer at the east end of the front band, with an enable tree of
  fan-out 41 right behind the pin.

The hold miss on ``upd_data[52]`` of ``u_lane2`` has a single AND-OR gate
between the lane's pin and the landing register ``spare_data[52]``, whose
clock arrives about 40 ps after the lane's mean. The top then relies on
1.7 ps of the lane's clock-to-output at SS.

The misses need a change of the top's layout, which was not made here. A
top register at the head of each scan chain would give ``u_lane1`` a
registered scan input like every other partition port. Placing each
landing buffer's enable logic with its registers, or timing the top's side
of each partition pin against its 750 ps in the top's flow, would bring
``upd_valid`` back, and the same constraint would hold the other handshake
lines. The hold miss needs one hold buffer on the top's side.
