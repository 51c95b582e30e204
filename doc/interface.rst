Interface
=========

Negombo-MCG takes job descriptors from the fabric, runs each job on one of
four path lanes, and adds the lanes' per-batch sensitivities into 256
positions of eight Greek sums. Software reads the sums back with a drain
descriptor. This page gives everything that can be seen at the ports and
registers. The arithmetic behind the numbers is in :doc:`numerics`.

Clocks and ports
----------------

The core runs on ``clk`` at 800 MHz. The AXI4-Lite port runs on
``axi_clk``, which is ``clk`` gated by ``axi_clk_en``, and ``axi_clk``
rises at the end of each core cycle in which ``axi_clk_en`` is high. The
fabric drives ``axi_clk_en`` high in at most every other core cycle. It may
hold it low for any number of cycles, except while either reset is low,
when it must drive it high in every other cycle. The two clocks are
synchronous. Scan shift runs from ``clk`` at 100 MHz with ``scan_en``
high.

=====================  =====  ======  ==========  ========================================
Port                   Dir    Width   Clock       Use
=====================  =====  ======  ==========  ========================================
``clk``                in     1                   core clock
``rst_n``              in     1       clk         core reset, active low, synchronous
``axi_clk_en``         in     1       clk         AXI clock phase from the fabric
``axi_rst_n``          in     1       axi_clk     AXI reset, active low, synchronous
``job_valid``          in     1       clk         descriptor word valid
``job_ready``          out    1       clk         descriptor word accepted
``job_last``           in     1       clk         last word of a descriptor
``job_data``           in     128     clk         descriptor word
``res_valid``          out    1       clk         result word valid
``res_ready``          in     1       clk         result word accepted
``res_last``           out    1       clk         last word of a result record
``res_data``           out    64      clk         result word
``s_axi_awvalid``      in     1       axi_clk     write address valid
``s_axi_awready``      out    1       axi_clk
``s_axi_awaddr``       in     12      axi_clk     byte address
``s_axi_wvalid``       in     1       axi_clk     write data valid
``s_axi_wready``       out    1       axi_clk
``s_axi_wdata``        in     32      axi_clk
``s_axi_wstrb``        in     4       axi_clk     ``4'hF``; other strobes get ``SLVERR``
``s_axi_bvalid``       out    1       axi_clk     write response
``s_axi_bready``       in     1       axi_clk
``s_axi_bresp``        out    2       axi_clk     ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_arvalid``      in     1       axi_clk     read address valid
``s_axi_arready``      out    1       axi_clk
``s_axi_araddr``       in     12      axi_clk
``s_axi_rvalid``       out    1       axi_clk     read data
``s_axi_rready``       in     1       axi_clk
``s_axi_rdata``        out    32      axi_clk
``s_axi_rresp``        out    2       axi_clk
``scan_en``            in     1       clk         scan shift enable
``scan_in``            in     4       scan_clk    scan chain inputs
``scan_out``           out    4       scan_clk    scan chain outputs
=====================  =====  ======  ==========  ========================================

Every valid/ready pair follows the AXI rule: a word moves in a cycle in
which both are high, the sender holds the word and valid until then, and
the receiver may wait for valid before raising ready.

Job descriptors
---------------

A descriptor is a packet of 128-bit words, the last marked by
``job_last``. Reserved bits (shown as 0) must be zero. A run descriptor
has ``5 + 3U`` words, where ``U`` is its number of underlyings.

=====  ==========  ===================================================
Word   Bits        Field
=====  ==========  ===================================================
D0     3:0         opcode: 1 run, 2 drain
       7:4         0
       15:8        tag, returned in the job's records
       23:16       position (bank address) for the job's updates
       27:24       ``U``, underlyings, 1 to 8
       31:28       0
       38:32       ``N``, paths per batch, even, 8 to 64
       39          0
       55:40       ``B``, batches, 1 to 65,535
       62:56       ``T``, time steps, 1 to 64
       63          0
       127:64      seed of the job's uniforms
D1     63:0        coupon mask: bit ``t`` observes after step ``t``;
                   bits ``T`` and above must be 0
       95:64       ``coupon``, amount per observation (FP32)
       127:96      ``lb``, knock-in level of ``x`` (FP32)
D2     31:0        ``lc``, coupon level of ``x`` (FP32)
       63:32       ``sqrt_dt`` (FP32)
       95:64       ``dt`` (FP32)
       127:96      ``fS`` (FP32)
D3     31:0        ``m_price`` (FP32)
       63:32       ``m_spot`` (FP32)
       95:64       ``m_vol`` (FP32)
       127:96      ``m_rate`` (FP32)
D4     31:0        ``fR`` (FP32)
       63:32       ``fV`` (FP32)
       111:64      ``kV`` (48-bit signed)
       116:112     ``sY``
       119:117     0
       124:120     ``sE``
       127:125     0
=====  ==========  ===================================================

Then three words for each underlying ``u = 0 .. U-1``:

=====  ==========  ===================================================
Word   Bits        Field
=====  ==========  ===================================================
E0     31:0        ``x0``, start log price ``ln(S0/K)`` (FP32)
       63:32       ``a_price`` (FP32)
       95:64       ``b_price`` (FP32)
       127:96      ``b_vol`` (FP32)
E1     15:0        ``cS``
       31:16       ``cR``
       47:32       ``cQ``
       63:48       ``g``
       79:64       ``p0``
       95:80       ``p1``
       111:96      ``h0``
       127:112     ``h1``
E2     15:0        ``A0``
       31:16       ``A1``
       47:32       ``L``
       63:48       ``G0``
       79:64       ``G1``
       127:80      0
=====  ==========  ===================================================

A drain descriptor is one word:

=====  ==========  ===================================================
Word   Bits        Field
=====  ==========  ===================================================
D0     3:0         opcode 2
       7:4         0
       15:8        tag
       23:16       first position
       31:24       count minus one
       32          clear the positions after reading
       127:33      0
=====  ==========  ===================================================

The front end checks every field. A descriptor with an unknown opcode, a
reserved bit set, a field out of range (``U``, ``N``, ``B``, ``T``, a mask
bit at or above ``T``, or a drain past position 255) or the wrong length is
not run. It is consumed up to its ``job_last`` and answered with one error
record, which can leave before the packet's last word is taken. The first
fault in word order is reported; within a word the order is opcode,
reserved bit, field, length. A packet that is too long is reported at the
word after its expected last one, and a packet that is too short at its
last word (the one with ``job_last``), after that word's own checks. A
drain is out of range when first position plus count minus one exceeds 255.

A run descriptor starts on the lowest-numbered idle lane. When no lane is
idle it waits, and ``job_ready`` stays low. A lane counts as idle again no
later than the cycle in which its done record is first offered on the
result port, or 4 cycles after the error record of a run descriptor
rejected after D0 is first offered. The first word of any packet, a drain
or one that will be rejected included, is taken only while more lanes are
idle than there are earlier packets that the core has not yet started,
rejected or begun to drain. Results do not depend on the lane or on the
time at which a job runs.

A drain descriptor is a fence. It waits until every earlier job has
finished and all its updates are written to the banks, then sends the
sums of the requested positions, clears them if asked, and only then lets
the next descriptor start.

Result records
--------------

A result record is one or more 64-bit words, the last marked by
``res_last``.

=======  ==========  ==================================================
Record   Bits        Field
=======  ==========  ==================================================
done     3:0         1
         15:8        tag
         23:16       position
         25:24       lane that ran the job
         63:26       0
error    3:0         2
         15:8        ``D0[15:8]`` of the rejected descriptor
         23:16       code: 1 opcode, 2 reserved bit, 3 field, 4 length
         31:24       index of the word where the fault was found
                     (saturating at 255)
         63:32       0
drain    3:0         3
         15:8        tag
         23:16       first position
         31:24       count minus one
         32          clear
         63:33       0
=======  ==========  ==================================================

A drain header is followed by eight words for each position, Greek 0 to
7 in order, each a 64-bit two's complement sum in Q31.32. Bits 7:4 of
every record are 0.

Ordering of records: error records follow descriptor order, done records
follow job completion, and a drain packet is never split by another record.
Every done and error record of a descriptor accepted before a drain comes
before that drain's header. An error record comes after the packet of every
earlier drain and before every record of a later descriptor. The order of
done records of jobs that finish within a few cycles of each other is free,
and so is their order against error records of later descriptors.

Registers
---------

Registers are 32 bits at byte addresses. Only full-word writes
(``s_axi_wstrb = 4'hF``) are accepted. A write with another strobe, a
write to a read-only register, an address that is not a multiple of 4 and
any access to an unmapped address return ``SLVERR`` and change nothing.

=========  ===========  ====  ===============================================
Address    Name         Type  Fields
=========  ===========  ====  ===============================================
0x000      ID           RO    ``0x4D434701``
0x004      CONFIG       RO    [3:0] FMA pipes per lane, [7:4] lanes (4),
                              [11:8] underlyings (8), [23:16] paths (64)
0x008      CTRL         RW    [0] ``TBL_LOAD``
0x00C      STATUS       RO    [0] ``TBL_GRANT``, [7:4] lane busy,
                              [8] generator busy
0x010      JOBS_DONE    RO    done records sent since reset
0x014      ERRORS       RO    error records sent since reset
0x018      LAST_ERROR   RO    bits 31:0 of the last error record
0x01C      STEP_COUNT   RO    path-underlying-steps given normals since
                              reset, two for each normal word
0x020      UPDATES      RO    bank updates written since reset
0x800      TABLE        WO    inverse-CDF table window, see below
=========  ===========  ====  ===============================================

Bits not listed read as 0. Counters wrap at ``2^32`` and reset to 0. ``JOBS_DONE``, ``ERRORS`` and
``LAST_ERROR`` change when the record leaves the result port. A job's last
updates can be counted after its done record has left, but before the
header of any later drain. ``CTRL`` and ``LAST_ERROR`` reset to 0.

Table load. Software writes the inverse-CDF table (128 entries of 64 bits)
through the window at ``0x800``: entry ``i`` has its low word at
``0x800 + 8i`` and its high word at ``0x804 + 8i``. The held word is the
last accepted low-word write, to whichever entry. A high-word write to
entry ``i`` stores it with its own word into entry ``i`` of both generator
tables. The sequence is:

1. Set ``CTRL.TBL_LOAD``. From then on no descriptor starts. A descriptor
   that had already started, including one still being handed to its
   lane, runs to its end. A descriptor whose first word is taken before
   the response to this write may run with either table, and every later
   one waits for the load. A drain that is still waiting for earlier jobs
   waits until ``TBL_LOAD`` is cleared.
2. Wait for ``STATUS.TBL_GRANT``. It rises once no descriptor is being
   started, every lane is idle and the generator is empty, and it stays
   high until ``TBL_LOAD`` is cleared.
3. Write the entries. A table write while ``TBL_GRANT`` is 0 returns
   ``SLVERR`` and writes nothing. Reads of the window return ``SLVERR``.
4. Clear ``CTRL.TBL_LOAD``.

The table keeps its contents through both resets but not through scan
shift, after which software loads it again. A load cut short by a reset
must be repeated. A job that runs with a table not loaded since
power-up gives undefined sums.

Requests that meet
------------------

* Two lanes updating one position: each bank takes one update every two
  cycles and always adds to the result of the previous write, so both
  updates count, in either order, with the same sum.
* A drain against running jobs: the drain waits for every earlier job and
  holds every later one, so it sees exactly the earlier jobs' updates.
* Table writes against generation: they are refused with ``SLVERR`` until
  the grant, and the grant needs an empty generator, so no job sees a
  partly loaded table.
* AXI against the core: register reads and writes take effect in the
  order the AXI port accepts them, one at a time, and a write accepted in
  the same cycle as a read takes effect first. A counter read returns its
  value at some cycle between the request and the response.
* Drains against a table load: while ``TBL_LOAD`` is set no descriptor
  starts, drains included.

Resets
------

``rst_n`` resets the core: the front end, sequencer, lanes, generator,
crossbar, bank control and the registers. It must stay low for at least 4
core cycles, so that the AXI side sees it. Jobs in flight and a partly
received descriptor are dropped without records, and the first word after
the reset is taken as the start of a descriptor. After ``rst_n`` rises the
core clears all eight banks in 256 cycles. From the cycle after the first
edge that samples ``rst_n`` low until the clear ends, ``job_ready`` and
``res_valid`` are low, and ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low from the next AXI edge. An AXI transaction that
was accepted but whose response had not been raised before that first
edge gets ``SLVERR``, including a response raised at that edge itself
(which can be an AXI edge). A response already raised stays until it is
accepted.

``axi_rst_n`` resets the AXI side alone. It must stay low for at least 2
AXI cycles, with ``axi_clk_en`` toggling. The transaction in progress is
abandoned without a response. If its request had already passed to the
register file it still takes effect there; otherwise it has no effect.
The core, its registers and running jobs are not touched. While
``axi_rst_n`` is low, every AXI ready and valid output is low.

Both resets together do both. In every case the fabric may offer a
transfer in the first cycle after a reset ends. After ``rst_n``,
``job_ready`` rises 260 cycles after the first edge that samples ``rst_n``
high, and the AXI readies rise 4 or 5 cycles after that for a request
already waiting. Each channel holds one transaction from its acceptance
until its response is taken. The AXI port raises ``s_axi_awready`` and
``s_axi_wready`` together, in the AXI cycle after it sees both write
valids with the write channel empty, and ``s_axi_arready`` in the AXI
cycle after it sees ``s_axi_arvalid`` with the read channel empty.

Scan
----

``scan_en`` high shifts every flop of the chip through four chains,
``scan_in[i]`` to ``scan_out[i]``, at up to 100 MHz on ``clk``. Clock
gates pass the clock while ``scan_en`` is high. ``scan_en`` must be low in
functional operation.
