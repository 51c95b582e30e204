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

For example, on the first pass ``upd_valid`` of ``u_lane1`` left the lane's port buffer
153.5 ps after the lane's reference, so the partition's part was
153.5 + 40 = 193.5 ps. The path had 298.4 ps of setup slack, which leaves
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

The tables below are the output of ``scripts/port_budgets.py`` from
``make port-budgets`` on the routed layouts of release 1.1: the
partitions of 1.0 and the top after the hold ECO (``eco/``), on the
sign-off's parasitics of the build of ``ece5c51``, whose layouts equal
those of the release commit ``9d2309c``. Setup is at SS and hold at FF.
Each cell gives the worst slack of the group's pins in that placement.

.. include:: port_budgets.rst

Every setup share and every hold share is met in all four lane placements
and in the generator, at SS and FF in both modes. The largest top part of a
setup path is 700.5 ps on the scan inputs of ``u_lane1`` in func, where each
chain enters the top at the south edge and goes straight into ``u_lane1``,
the first partition of every chain, with no top register in between. The
largest data bus is ``job_data`` of ``u_lane2`` at 627.6 ps.

At 1.0 four update bits missed the outside hold margin at SS, although
every flat hold slack was positive at both corners. The top is closed
against the partitions' routed timing views, which give the real inside
delay, and its hold repair stops once the path is met rather than at the
budget. The hold ECO of 1.1 put a delay or buffer cell on the top's side
of every pin whose outside hold share, on the flow's own extraction of the
start layout, was under 11.5 ps (59 pins), which covers the gap between
that extraction and the sign-off's. On the sign-off's parasitics the four
pins now read:

=============  =============  ==============  ==============
Instance       Pin            1.0, SS / FF    1.1, SS / FF
=============  =============  ==============  ==============
``u_lane3``    upd_data[13]   -2.6 / n.r.     +20.6 / +13.5
``u_lane3``    upd_data[37]   -2.3 / +0.4     +37.0 / +20.6
``u_lane3``    upd_data[60]   -0.9 / n.r.     +23.8 / +14.0
``u_lane0``    upd_data[61]   -0.2 / n.r.     +20.7 / +17.6
=============  =============  ==============  ==============

Outside hold share in ps; n.r. is a figure that the 1.0 report did not
print, which gave only each group's worst. The least outside hold margin
is now +14.4 ps at SS (``u_lane2`` upd_data[59]) and +10.1 ps at FF
(``u_lane1`` upd_data[19]); the least inside margin, the partition's own,
is +1.1 ps at FF on ``scan_in[2]`` of ``u_lane1``, as at 1.0.

Where the top uses most of its share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section were traced on the routed layouts of the
first full pass (commit ``c69ea8a``), where the top's part of
``upd_valid`` and of the scan inputs of ``u_lane1`` was over its share.
We have not traced them again on the release layouts.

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
