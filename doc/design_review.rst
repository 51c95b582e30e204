Design review
=============

The plan was reviewed by working concrete cases through it, and every case
below is one that fails on the plan as it then stood. A severity of high
means that the plan could not have met a requirement. Every fix is now in
the specification, and the last column names the test or run that covers
it.

Review of the plan
------------------

The first review read the plan against the requirements and the ASAP7 macro
and cell views, in three passes: ordinary operation, then limits, errors
and mode changes, then budgets. It found the following and also checked as
sound the 14-cycle loop against the 16-cycle return, the 2-modulo-4 write
slot, the path-state address map, the bank's read-add-write in one cycle,
four to five cycles from a lane to the farthest bank, the 256-cycle bank
clear, the IR split and the fabric and AXI pin counts against their edges.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The correlation ``Z_u = a_u N_0 + b_u N_1 + c_u N_u`` reused the
       factor normals as the own noise of underlyings 0 and 1. Four
       underlyings at pairwise 0.5 gave ``var(Z_0) = 2`` and
       ``corr(Z_2, Z_3) = 1/3`` for any loadings, and ``U = 1`` needed a
       normal that was never drawn. Drawing ``U + 2`` normals instead cuts
       the rate to 1.6 per cycle at ``U = 8``.
     - high
     - ``B B^T + D`` in sequential form, with exactly ``U`` raw normals per
       path-step and five coefficients per underlying.
     - Model test that the coefficients reproduce ``B B^T + D`` for
       ``U = 1`` to 8. ``correlation``
   * - 2
     - At ``FMA_PIPES = 3`` the lanes would need 3 normals per cycle against
       2, so steps per cycle per pipe fall to 0.67, and the smallest batch
       returns to an entry every 10.7 cycles against a 14-cycle loop. The
       rule of the nearest 126,000 cells could still pick 3.
     - high
     - Choose between 1 and 2. If 3 would be nearer, stay at 2 and correct
       the planned size, with the reason recorded.
     - Sizing record after the first synthesis. ``workload``
   * - 3
     - Every path sent its eight Greeks through one update port at one per
       cycle, 512 words per 64-path batch against a last time step of
       ``128U`` cycles. ``U = 1`` and ``T = 12`` ran at 80%, ``U = 3`` at
       97%. A single landing register also dropped a word when ready came
       back late.
     - high
     - Eight wrapping accumulators in the emitter and eight updates per
       batch. Every registered valid/ready stage is a two-entry skid buffer.
     - ``smallest``, ``odd_underlyings``, ``contention``
   * - 4
     - No port carried the AXI clock or its phase. A master on the other
       core edge leaves 1.25 - 1.0 - 0.04 = 0.21 ns inside the block
       instead of 1.46 ns, and timing analysis passes either way. A divider
       flop behind its own gate could not be reset safely.
     - high
     - Input ``axi_clk_en`` (south edge, timed on ``clk``) drives the AXI
       clock gate, so the block holds no divider.
     - Every run drives ``axi_clk_en`` as the fabric does. ``axi_reset``,
       ``reset_lengths``, four-state reset simulation
   * - 5
     - The likelihood-ratio weights ignored the correlation. With ``U = 2``
       and correlation 0.5 a delta weight from ``Z_0`` alone has 1.5 times
       the true delta as its expectation, and each weight depends on later
       underlyings of the same path-step.
     - high
     - The scores apply the rank-2 inverse of the correlation and close it
       after the last underlying of each path-step.
     - Model test of likelihood-ratio Greeks against a closed-form digital
       on two correlated underlyings. ``correlation``
   * - 6
     - A counter keyed by path, time step and underlying pair gave two
       normals of one path, but a bus word needs one underlying of an even
       and an odd path. Odd ``U`` left spare normals that needed 8 kbit of
       store, or ran at 1.5 normals per cycle (``U = 3``) and 1.0
       (``U = 1``).
     - medium
     - Counter keyed by job, time step, pair and underlying, with channel A
       for the even path and B for the odd one. One call fills one word for
       any ``U``.
     - ``odd_underlyings``
   * - 7
     - An issue stall of 2 modulo 4 cycles moved a read onto the same
       array's write-back. A read due at cycle 12 landed at 14, on the
       write-back of the entry read at cycle 0.
     - medium
     - Issue stalls only in whole frames, besides the interlock.
     - Assertion in the SRAM wrappers, active in every run.
       ``smallest``, 16-cycle count script
   * - 8
     - A table load of 256 AXI writes was checked for idle lanes write by
       write. A job started after write 100 ran on 50 new and 78 old
       entries, without an error record.
     - medium
     - ``CTRL.TBL_LOAD`` holds dispatch, and table writes without it return
       ``SLVERR`` (tightened by case 15).
     - ``table_load``
   * - 9
     - The generator's region north of the bank ring held 6,200 to
       6,900 um2 against about 7,400 um2 needed. The lane's cells were also
       taken at 0.13 um2 on average against about 0.18 um2 with scan flops.
     - medium
     - Outline raised to about 400 x 250 um, generator region reserved with
       channels, and the ring moves south if needed. The floorplan scripts
       recompute every region from the synthesised areas.
     - Floorplan check at the first placement, 8-cycle count script on the
       placed top
   * - 10
     - Every macro has its pins on one long side on M4 and blocks M1 to M4,
       so the three lane macros could not line the lane's logic side:
       214.8 um of pin edge against a 105 um lane edge.
     - medium
     - The path-state arrays stand at the outer edge as a mirrored pair
       with their pins facing a shared register channel. The score array
       stands on a die-side edge with its pins facing inward.
     - Floorplan check (macro orientation). Pin access and global-route
       overflow in the placed lane's run record

Later review of the plan
------------------------

The plan was read a second time against the requirements and the
specification as it was being written. These cases were found by reading
alone, without a run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The counter had no batch number, so every batch of a job repeated
       the same paths and a ten-batch job had the accuracy of one batch.
       The exact comparison with a model written from the same definition
       still passed.
     - high
     - The counter's first word is the job-wide pair number
       ``b * N/2 + k``, which stays below ``2^21`` for the largest job.
     - Model test that two batches of a job draw different normals.
       ``batches``
   * - 12
     - Accumulating the spot score in every time step gives a wrong delta.
       With one underlying and two equal time steps, a coupon observed
       after time step 1 needs a score constant of ``1/(2 S0 s)`` and one
       observed after time step 0 needs ``1/(S0 s)``. No constant serves
       both, so one delta is off by a factor of two.
     - high
     - The spot score is accumulated in time step 0 only, the rho and vega
       scores in every step.
     - Model test of two digitals' deltas against closed form.
       ``batches`` (coupons after time steps 0 and 1)
   * - 13
     - A core reset alone could drop an AXI transaction that was already
       accepted, and the master then waits for ``BVALID`` or ``RVALID``
       forever.
     - high
     - Every accepted transaction stays pending on the AXI side and is
       answered with ``SLVERR`` if the core reset removes it. A response
       already raised is held until it is accepted.
     - ``core_reset``, ``reset_lengths``
   * - 14
     - The rule that every clock gate's enable includes its domain's reset
       would open the AXI gate during an AXI reset and add an edge 1.25 ns
       after a real one, where the AXI paths are timed for 2.5 ns.
     - high
     - The AXI gate is enabled by ``axi_clk_en`` alone, with ``scan_en`` as
       its test enable. The fabric keeps ``axi_clk_en`` toggling during
       reset, and the AXI reset length is counted in AXI edges.
     - ``reset_lengths``. The timing constraints time the AXI clock as a
       2.5 ns generated clock
   * - 15
     - A table load could start while a job was being handed to a lane
       that had not yet raised busy, and the job then ran on a half-loaded
       table.
     - medium
     - The grant also needs that no descriptor is being started and that
       the generator is empty. Table writes before the grant return
       ``SLVERR``.
     - ``table_load``

Specification work
------------------

Writing the specification to the bit raised two more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 16
     - In the last time step at ``U < 4``, path ends come faster than the
       payoff unit's one path every 8 cycles.
     - medium
     - None. The last time step then stalls in whole frames, which costs
       20% at ``U = 1``, ``N = 64``, ``T = 12`` and 4% at ``T = 64``. The
       specification's rate is measured at ``U = 4``.
     - ``workload`` (``U = 4``). ``smallest`` checks that the
       stalled sums are exact
   * - 17
     - An explicit weight vector in the score unit needs about nine FP32
       multiply-adds per path and underlying, more than the two pipes can
       carry beside the path step.
     - high
     - The scores are kept in fixed point with streamed linear and
       quadratic forms, exact to their definition.
     - The model's statistical tests. ``correlation``

Closure
-------

The first full pass to GDS and sign-off, and a paper review of the gap
clock that it led to, raised these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - 18
     - In zero-delay simulation an ``axi_clk`` register that samples a
       ``clk`` register can take the value from the same edge, depending on
       the order in which the simulator takes the gated clock. The RTL and
       gate runs could then show a transfer one core cycle early.
     - medium
     - Every core register that the AXI side samples runs on the gap clock,
       which rises only between AXI edges (the plan, section Clocks and
       modes).
     - ``scripts/axi_gap_check.py`` on the synthesized top, with a
       committed netlist that leaves one register free. ``core_reset``,
       ``axi_reset`` and ``reset_lengths`` in both simulators
   * - 19
     - With both resets at their minimum lengths, the gap clock's copy of
       the core-up flag shows the core as up at one AXI edge if the flag
       falls one reset tree stage later than it does.
     - medium
     - The copy is also cleared by the first retiming register.
     - ``reset_lengths``, and the reset check
   * - 20
     - No run makes an FMA whose product lies more than 2^26 below its
       addend, so a wrong alignment of the addend there goes unseen.
     - medium
     - A job whose spot is 1e-12 above its level, so that every first
       update adds a product 2^33 or more below the step term.
     - ``batches``, ``shapes`` of the lane bench, and the model's
       exact-rounding tests
   * - 21
     - A burst of updates from the lane after reset, with no job, is
       dropped by the bank clear, so the system testbench cannot see it.
     - medium
     - The lane's own bench checks that no update leaves the lane between
       jobs.
     - ``resets`` of the lane bench
   * - 22
     - The specification did not say what the lane does with a normal
       outside the generator's range.
     - low
     - The partitions document states that the lane applies the numerics
       to every FP32 normal, with zq saturating from 8 up.
     - ``wide`` of the lane bench
   * - 23
     - The pin placer chose each fabric pin's track by wire length, so the
       pin order moved with every change of the top's netlist.
     - medium
     - The floorplan places every fabric pin in a fixed order.
     - The floorplan check against the generated pin table, with a DEF
       of two swapped pins
   * - 24
     - The router's repair buffered 3,837 nets over the partitions against
       crosstalk, which no limit asks for.
     - low
     - The crosstalk cures are off in every stage.
     - The cell count of the routed top, 31,595 to 27,119
   * - 25
     - The scan stitch ordered each chain by location, so half the lane's
       links joined flops on different clock leaves, and hold repair at FF
       put a buffer on about one scan link in two.
     - medium
     - The chains are stitched again in clock-leaf order once the tree is
       built, with the same chains and lengths (the DFT document).
     - ``make cells-LEVEL`` (scan-in hold cells 7,044 to 558 in the lane),
       the scan shift check and sign-off's hold at FF
   * - 26
     - A top input whose first load is a repair buffer had up to 85 um of
       wire after the pin, which global routing priced at 1.7 times its
       extracted load, so hold at FF missed by 6 ps after routing.
     - low
     - Such an input gets a kept buffer at its pin, as every other port
       does.
     - Sign-off's hold at FF on the top
   * - 27
     - At a release only the design's own bench counts, and the lane's
       own bench was the system testbench, so two lane mutants that only
       the lane bench catches left the lane under its release bar.
     - medium
     - The lane bench is the lane's own bench, with a ``workload`` run that
       loads the lane as the system workload loads one lane, and the system
       testbench is its extra bench.
     - Sign-off's mutants on the lane bench alone (27 of 30, 20 of 20)
   * - 28
     - The top's hold repair stops once a path is met, not at the port
       budget, so four update bits of the lanes at 1.0 left the top's
       outside hold share short by up to 2.6 ps at SS, with every flat
       slack positive.
     - low
     - A hold ECO on the routed top (``eco/``) puts a delay cell on the
       top's side of every partition pin whose outside hold share, on the
       flow's extraction, is under a margin of 11.5 ps, and the ECO top is
       the released top from 1.1.
     - ``make port-budgets`` on the ECO layout, on the sign-off's
       parasitics, at SS and FF in every placement

Review of the two-pipe derivative
---------------------------------

The plan's section on the two-pipe derivative was read once against the
requirements and the rest of the plan before its design work, for ordinary
operation, limits and mode changes, and budgets. It also checked as sound
the normal bus at one word per cycle against the generator's rate, the
16-word buffer against a 64-cycle credit loop, the 14-cycle write-back at 2
modulo 4, the outlines, the IR split with a new top grid, and the 8-cycle
bound with routes about 20 um longer. The job-boundary probe then raised
D4, and the port budgets of the closure layouts D5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The generator was to be signed off as ``mcg_normgen`` for both
       products. It is tested where it stands by the top's bench, so one
       configuration cannot hold the activity of 1.x and of the
       derivative, and whichever ran last would overwrite the other's
       power, IR drop and record.
     - high
     - ``signoff/mcg_normgen_p2.toml`` signs off the same 1.x layout on
       the derivative's file list and workload into its own folder, with
       its own locked limits. The first pass also froze it against the
       1.x generator's DEF, which was a mistake of the plan: the frozen
       check compares a fix or an ECO with its start, and this layout is
       neither, so the check rightly refused a start equal to the layout.
       The table is gone, and an own check compares the generator's DEF
       with the SHA-256 of the one that release 1.1 signed off.
     - The whole sign-off of ``mcg_normgen_p2`` (power and IR drop on the
       two-pipe workload), ``make generator-checksum`` in ``make
       signoff-p2`` (rejects a changed DEF in ``make
       check-signoff-scripts``), the derivative's summed IR check on that
       run, and the 1.1 sign-off folders and record rows left as they
       were
   * - D2
     - Every job boundary idles a lane while it drains, reports, and takes
       its next job, context and first normals. At two pipes the generator
       has no spare slot, so back-to-back jobs of 64 paths, 8 underlyings
       and 4 time steps idle 154 cycles a boundary and lose 2.93% of the
       rate, against 1%.
     - medium
     - Open. The plan's cure (dispatch once the generator has sent the
       job's last word) was not built, for the reasons of D4. The locked
       window lies inside the first four jobs and is not affected (2.0
       steps per cycle).
     - ``make boundary-cycles VARIANT=p2`` (fails at 2.93%, listed as
       open); the top bench's workload at two pipes
   * - D3
     - The lane at two pipes synthesises to about 59,300 cells, against
       the locked ceiling of 48,000.
     - none
     - No change. The size check multiplies the ceiling by 1.5, so it
       allows 72,000 synthesised cells, and the sizing record is restated
       for two pipes.
     - The size check of ``mcg_lane_p2`` (59,307 cells)
   * - D4
     - The cure of D2 needs the lane to take its next job while the
       current one still runs, but the interface specification and the
       locked lane testbench hold ``job_ready`` low from a job's start
       command until ``sts_done``, and keep ``sts_busy`` and ``sts_tag`` on
       the running job, so the sequencer cannot see that the generator has
       sent the job's last word. An experimental change that reopened the
       port failed every lane bench run. Even without that rule it idled
       89 cycles a boundary (1.73%), because the generator holds one
       context per lane and takes the next only after the last word, so
       the next job's context load (61 cycles) and first normals (32)
       still fall on the lane.
     - medium
     - Open in release 2.0. Meeting 1% needs a second context per lane in
       the generator (an experimental change measured no idle cycle) and a
       lane job port that may open while a job runs. That changes the
       lane's port protocol, a locked testbench rule and the reused
       generator layout, so it is left to a later derivative with a review
       of its own. The Plan gives the idle cycles per boundary and the rate
       for jobs of 4, 16 and 64 time steps, so that integration can work
       out the sustained rate of its own jobs.
     - The job-boundary probe at two pipes (``make boundary-cycles
       VARIANT=p2``: 154.2 idle cycles a boundary at every job length, a
       loss of 2.93%, 0.75% and 0.19% at 4, 16 and 64 time steps), listed
       as open in ``signoff/pending``
   * - D5
     - The plan met the derivative's port budgets in the top's flow, with
       its hold repair aimed at the outside share. The top's session times
       a lane through its Liberty view, whose hold arcs hold the lane's own
       delay, and the repair stops once a whole path is met. With port
       buffers at the lane's scan inputs that delay sits inside, and the
       closure layouts left the top's side of ``u_lane1/scan_in[3]`` 2.8 ps
       (SS) and 4.4 ps (FF) short of its outside hold share, although flat
       timing passed.
     - low
     - The derivative keeps release 1.1's hold ECO as a stage of ``make
       signoff-p2``: flat sessions of both levels on the flow's extraction
       find every partition pin under the ECO margin, and one cell on the
       top's side of each restores the share. The ECO top is signed off
       with a frozen table against the routed top.
     - ``make port-budgets VARIANT=p2`` on the ECO top (every share met,
       least outside hold +10.4 ps at FF on the layouts of release 1.2's
       RTL) and its sign-off (``signoff/mcg_top_p2_eco1.toml``: 53 cells
       added, none moved)
