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
