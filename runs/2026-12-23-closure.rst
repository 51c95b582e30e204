Closure
=======

After the first full pass the lane was open on its mutant score, which also
held the top's levels check, the README listed a simulation weakness of the
gated AXI clock, and the layout added about 23,000 cells beyond synthesis
at the lane and the top. We closed these at their causes where we could and
then ran ``make signoff`` once from a fresh clone at commit ``f0a1301``.
That run is the one every figure below comes from, unless a row names
another.

``make signoff`` in a clone of ``f0a1301`` with an empty build folder gave
SIGNOFF PASS at ``mcg_lane``, ``mcg_normgen`` and ``mcg_top``, and every
own script passed. It took 2 h 2 min of wall time with four threads per
tool, at a peak of 11.7 GB resident. The summary of the run:

===========  =======  ========  =======  ======  ======  ====  ========  ==========
Level        Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps
===========  =======  ========  =======  ======  ======  ====  ========  ==========
mcg_lane     PASS     +80.4     +8.9     62,448  57.6    0.32  27.1      222.0
mcg_normgen  PASS     +72.5     +13.0    35,191  58.6    0.41  17.7      182.6
mcg_top      PASS     +59.3     +9.9     27,119  80.7    1.69  163.9     385.6
===========  =======  ========  =======  ======  ======  ====  ========  ==========

============  =======  =====================================================================
Own check     Verdict  Figures
============  =======  =====================================================================
scan-shift    PASS     every chain of every level
reset-xcheck  PASS     no control output unknown after reset
axi-gap       PASS     five core registers sampled on the AXI side, all on the gap clock
count-cycles  PASS     5 cycles from every lane to every bank, 15 in the path-state loop
flat-timing   PASS     func SS setup +59.3, FF hold +12.0 ps; shift SS setup +5,393.9, FF
                       hold +12.0 ps
ir-sum        PASS     VDD 2.10% (1.69 top, 0.41 generator), VSS 1.97%, limit 3%
cell-mix      PASS     SLVT 5.8% of all cells (lane 5.5, generator 11.4, top 1.3)
clock-report  PASS     registers on clk from 366 to 414 ps at SS, 214 to 252 ps at FF
============  =======  =====================================================================

Hold is the worst of SS and FF in both modes. The top is timed on the
partitions' views. Flat timing of all levels agrees, and the routed
farthest bank is 5 cycles from every lane against the limit of 8. The
sign-off logs are in ``runs/signoff-LEVEL.txt`` and the summary in
``runs/signoff-summary.rst``.

Mutant score of the lane
------------------------

At ``c69ea8a`` the benches caught 24 of 30 drawn mutants against a bar of
26. We ran each survivor's case and found three that better tests reach.

Survivor 25 inverts ``!c_zero`` in ``product_sticky`` of the update FMA.
For a product more than 2^26 below a nonzero addend the mutant takes the
product's exponent while the addend stays unshifted, which is a wrong sum
(about ``f * 2^shift_raw``), not a rounding step, so the reason we had
given in ``signoff/pending`` was wrong. No run made such an FMA. The
``batches`` run now has a job whose spot is 1e-12 above its level, so every
first update adds ``x0 = 1.0e-12`` to a step term 33 to 38 binades above it
(``shift_raw`` from -11 to -6), and the exact result is the step term. The
model's FMA was checked against exact rational rounding on 3,000 such
triples and at the power-of-two boundary (``tests/model``).

Survivor 12 inverts the reset value of ``add_batch_end`` in the lane's
emitter, which sends a burst of updates after reset with no job. The bank
clear at the top drops it, so the system testbench cannot see it. Survivor
16 stops ``zq`` saturating, which only normals at 2^65 and above reach, and
the generator never sends them. Both are now caught by a bench of the lane
alone (``tb/mcg_lane_tb.sv``, an extra bench in the lane's configuration).
It drives job words, normals by credit and update back-pressure, resets the
lane in intake, mid-batch and mid-update, checks every update against the
model's ``run_lane`` and fails on any update between jobs. Its ``wide`` run
drives normals from 2^65 up, infinities and NaNs, which the partitions
document now specifies. The bench fails in all four runs on an RTL copy
with the reset value of ``add_batch_end`` changed.

Survivors 1, 6 and 17 stay within the bar's allowance. Survivor 1 forces
``word_index == 10`` in a gate enable of a descriptor word that only words
from 10 on use, so the extra enable loads nothing that is read. Survivor 6
forces the reset term of a record-slot clock gate whose flops have no reset
value. Survivor 17 makes the score SRAM read on every write, and nothing
uses those reads. The set-aside analysis of the sign-off command did not
finish on it.

==========================  ==============  ============
Mutants of ``mcg_lane``     ``c69ea8a``     ``f0a1301``
==========================  ==============  ============
all (bar 26 of 30)          24              27
control (bar 14 of 20)      20              20
all, design bench alone     24              25
==========================  ==============  ============

The last row is what binds at a release, where an extra bench does not
count. The system testbench alone catches 25, one short of the bar, so the
lane would fail a release run on its mutants.

Gated AXI clock in zero-delay simulation
----------------------------------------

An ``axi_clk`` register sampling a ``clk`` register could take the value
from the same edge, depending on how the simulator orders the gated clock.
A second clock gate in ``mcg_clkrst``, enabled by the inverse of
``axi_clk_en``, now makes the gap clock, which rises only between AXI
edges. The register file's acknowledge, error and read data run on it, the
register file serves a request only between AXI edges, and the AXI side
reads gap-clock copies of the first reset retiming register (which samples
``rst_n`` itself) and of the core-up flag. ``scripts/axi_gap_check.py``
traces every ``axi_clk`` register of the synthesized top back to the
registers it samples:

::

   155 registers on the AXI clock (gate \u_clkrst.u_axi_gate.u_gate), gap clock from \u_clkrst.u_gap_gate.u_gate
   held: u_axi.ack
   held: u_axi.ack_error
   held: u_axi.ack_rdata
   held: u_axi.core_up_gap
   held: u_clkrst.core_rst_gap_n
   axi gap check: PASS

It fails on the committed netlist ``tests/cases/axi_gap/free_register.v``,
where ``u_axi.ack`` is left on ``clk``. A paper review of the change found
that the core-up copy relied on the reset tree's depth with no margin, so
the retiming register now clears it too. The system testbench passes in
both simulators, and the reset and AXI runs with it.

Cells that the layout adds
--------------------------

``make cells-LEVEL`` charges every routed cell to the stage and repair step
that added it, from the stage databases and logs. Taps and fill are left
out of the totals.

==============================  =========  ===========  =========
Class (routed, ``f0a1301``)     Lane       Generator    Top
==============================  =========  ===========  =========
synthesized cells               50,852     28,671       21,284
scan stitch and scan enable     +468       +311         +235
clock tree                      +598       +346         +176
port buffers                    +94        +149         +165
design repair                   +1,536     +813         +2,040
tie cells split                 +342       +1           0
setup repair, net               +295       +400         +277
hold, scan-in paths             +7,044     +4,007       +1,856
hold, functional paths          +311       +146         +642
hold, paths into SRAMs          +542       +151         +389
hold, port paths                +366       +196         +55
routed cells                    62,448     35,191       27,119
==============================  =========  ===========  =========

Before this run the top had 31,595 routed cells. The lane and the
generator did not change.

The top's repair had buffered 3,837 nets over the partitions against
crosstalk. That comes from the router's crosstalk cures, which stay on
without a sign-off aim for resets, block inputs and wires over hardened
blocks, and which no limit or check of this flow asks for. They are now off
in every stage (``tools/``), which takes the top from 31,595 to 27,119
routed cells. The lane and the generator had none.

The largest class left is hold repair on scan-in paths: 7,044 cells in the
lane (about one per scan flop), 4,007 in the generator and 1,856 at the
top, almost all at FF. The stitch after placement orders each chain by
location alone, so about half of its links join flops on different leaves
of the clock tree, and the skew between leaves takes those links below zero
hold slack at FF. The fix we are working on orders each chain by clock leaf
after the tree is built. It has not been shown yet to close hold at FF in
both modes with fewer cells, so it is not in this run, and the count stays
open.

Worst paths
-----------

The sign-off's worst paths of each level, func mode, from the run's
reports:

::

   mcg_lane     setup/func/SS             +80.4 ps  u_score.u_score.u_macro/rd_out[49] to u_score.score_word[95]$_DFF_P_/D
   mcg_lane     output_setup/func/SS     +247.4 ps  u_emit.done$_SDFF_PP0_/QN to sts_done
   mcg_lane     hold/func/FF               +8.9 ps  job_data[34] to word_data[34]$_DFF_P_/D
   mcg_lane     output_hold/func/FF       +47.7 ps  u_ctrl.tag[5]$_DFF_P_/QN to sts_tag[5]
   mcg_lane     hold/shift/FF              +8.9 ps  job_data[34] to word_data[34]$_DFF_P_/D
   mcg_normgen  setup/func/SS             +72.5 ps  u_ctrl.coef[49]$_DFFE_PP_/QN to u_corr.step_b0_1[17]$_DFF_P_/D
   mcg_normgen  output_setup/func/SS     +243.2 ps  u_rng.state[7][49]$_DFF_P_/QN to scan_out[0]
   mcg_normgen  hold/func/FF              +13.0 ps  u_icdf_b.entry_3[63]$_DFF_P_/QN to u_icdf_b.entry_3[42]$_DFF_P_/SI
   mcg_normgen  output_hold/func/FF       +49.2 ps  u_corr.u_convert_b.out_float[17]$_DFF_P_/QN to nrm_data[49]
   mcg_normgen  hold/shift/FF             +13.0 ps  u_icdf_b.entry_3[63]$_DFF_P_/QN to u_icdf_b.entry_3[42]$_DFF_P_/SI
   mcg_top      setup/func/SS             +59.3 ps  g_bank[1].u_bank.u_sram.u_macro/rd_out[0] to g_bank[1].u_bank.u_sram.u_macro/wd_in[54]
   mcg_top      output_setup/func/SS     +263.5 ps  u_clkrst.retime[0]$_DFF_P_/QN to job_ready
   mcg_top      hold/func/FF              +12.9 ps  u_xbar.req_data[90]$_DFFE_PP_/QN to u_xbar.req_data[109]$_DFFE_PP_/SI
   mcg_top      output_hold/func/FF       +59.3 ps  u_axi.read_data[13]$_DFFE_PP_/QN to s_axi_rdata[13]
   mcg_top      hold/shift/FF              +9.9 ps  s_axi_wstrb[3] to u_axi.write_strb[3]$_DFFE_PP_/D

The worst paths of each class in flat timing of the whole design on the
same layouts (``make flat-timing``, ``FLAT_CLASS`` lines; slack in ns):

::

   SS FLAT_CLASS register max 0.0593 g_bank[1].u_bank.u_sram.u_macro/rd_out[0] g_bank[1].u_bank.u_sram.u_macro/wd_in[54]
   SS FLAT_CLASS input max 0.0940 rst_n u_axi.read_valid$_DFFE_PP_/D
   SS FLAT_CLASS output max 0.2600 u_clkrst.retime[0]$_DFF_P_/QN job_ready
   SS FLAT_CLASS macro_out max 0.0593 g_bank[1].u_bank.u_sram.u_macro/rd_out[0] g_bank[1].u_bank.u_sram.u_macro/wd_in[54]
   SS FLAT_CLASS macro_in max 0.0593 g_bank[1].u_bank.u_sram.u_macro/rd_out[0] g_bank[1].u_bank.u_sram.u_macro/wd_in[54]
   FF FLAT_CLASS register min 0.0120 u_lane1/u_path.g_pipe[0].u_pipe.u_update.s1_addend[30]$_DFF_P_/QN u_lane1/u_path.g_pipe[0].u_pipe.u_update.s1_addend[6]$_DFF_P_/SI
   FF FLAT_CLASS input min 0.0167 job_data[76] u_front.u_port.spare_data[76]$_DFFE_PP_/D
   FF FLAT_CLASS output min 0.0593 u_axi.read_data[13]$_DFFE_PP_/QN s_axi_rdata[13]
   FF FLAT_CLASS macro_out min 0.1630 g_bank[7].u_bank.u_sram.u_macro/rd_out[0] g_bank[7].u_bank.u_sram.u_macro/wd_in[0]
   FF FLAT_CLASS macro_in min 0.0155 g_bank[7].u_bank.hold_data[21]$_DFFE_PP_/QN g_bank[7].u_bank.u_sram.u_macro/wd_in[21]

All registers include the SRAMs, so the worst register path at SS is the
bank's read-add-write from its read data to its write data (+59.3 ps,
typical-only SRAM view, so an estimate).


What this run does not check
----------------------------

DRC is sampled by windows, ASAP7 has no LVS deck of its own, and the SRAMs
have typical views only with their power assumed (1.5 mW each), so the
power and IR figures and the paths through the macros are estimates.
