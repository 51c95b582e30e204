Release 1.0
===========

Release 1.0 is commit ``8148f55``. We cloned it afresh, linked its
``build/`` to an empty folder and ran ``make signoff``. The run built all
three levels to GDS, ran the sign-off command on each and then every own
check, and ended with SIGNOFF PASS at ``mcg_lane``, ``mcg_normgen`` and
``mcg_top`` and SIGNOFF SUMMARY PASS. It took 2 h 32 min of wall time with
four threads per tool (``/usr/bin/time -v``: elapsed 2:31:57, maximum
resident set 11,755,404 kB), on a machine that ran other work beside it.

The summary that the run wrote (``build/checks/signoff_summary.rst``):

.. code-block:: text

   Sign-off at commit 8148f55: PASS.

   Level        Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router
   mcg_lane     PASS     +57.0     +9.4     55,491  55.7    0.32  28.6      219.9       0
   mcg_normgen  PASS     +62.4     +10.8    31,694  56.6    0.41  17.6      182.9       0
   mcg_top      PASS     +38.3     +9.2     27,779  80.7    1.79  170.1     397.6       0

   scan-shift    PASS
   reset-xcheck  PASS
   axi-gap       PASS
   count-cycles  PASS
   flat-timing   PASS  func SS setup +38.3, hold +13.9 ps; func FF setup +355.0, hold +1.5 ps;
                       shift SS setup +5455.5, hold +13.9 ps; shift FF setup +5655.2, hold +1.7 ps
   ir-sum        PASS  VDD 2.20 % (1.79 top, 0.41 mcg_normgen); VSS 2.06 % (1.66 top, 0.39 mcg_normgen)
   cell-mix      PASS  mcg_top SLVT 3.7 %; mcg_lane SLVT 6.8 %; mcg_normgen SLVT 12.1 %; all SLVT 7.1 %
   clock-report  PASS  SS 376 to 413 ps; TT 276 to 311 ps; FF 220 to 253 ps
   SIGNOFF SUMMARY PASS

The sign-off logs are ``runs/signoff-LEVEL.txt`` and the routed pictures
``runs/LEVEL_routed.png``.

Since the closure run
---------------------

Four changes separate the release from the closure run of ``f0a1301``:

* The scan chains are stitched in clock-leaf order after the clock tree,
  top inputs that meet a repair buffer keep a buffer at their pin, and the
  partitions' hold margin is 12 ps (the cells record). Routed cells fell
  from 62,448 to 55,491 a lane and from 35,191 to 31,694 in the generator.
* The top keeps a hold margin of 15 ps. A first run of these layouts with
  12 ps at the top, at ``9f821cb``, passed sign-off at every level but
  failed flat timing at FF by 1.5 ps on the top's job input
  ``job_data[30]``, whose delay counts from the mean clock arrival of every
  register of the die. The Plan, section Clocks and modes, gives the reason.
* The lane's own bench (``tb/mcg_lane_tb.sv``) is the lane's design bench,
  with a ``workload`` run that loads the lane as the system workload loads
  one lane, and the system testbench is the lane's extra bench. The lane's
  release bars now rest on its own bench: 27 of 30 mutants and 20 of 20 in
  control logic by that bench alone. The lane's power comes from that
  ``workload`` run (28.6 mW against 27.1 mW from the system run).
* ``runs/signoff.csv`` was written by partial sign-off runs with
  ``--record`` on these layouts (``c8564c0`` for the partitions, ``dbcd2bf``
  for the top). A partial run leaves the partitions out of the top's power,
  so the top's row was set to its own 38.0 mW plus four lanes at 28.6 mW
  and the generator at 17.6 mW, 170.065 mW. The release run measured
  170.065 mW and its record check passed at every level.

More DRC windows
----------------

The deck runs on a fifth of each level's windows. ``make drc-seeds`` ran it
on two more draws (seeds 2 and 3) of every level, each in a folder of its
own, and ``scripts/drc_windows.py`` listed the windows. The draws ran on a
build of ``dbcd2bf``, whose DEFs are the release's byte for byte (equal
SHA-256 at every level); its GDS files differ from the release's only in
the dates that the merge writes.

============  =========  =========  =========  ===============  ======================
Level         Seed 1     Seed 2     Seed 3     Windows in all   Markers outside stock
============  =========  =========  =========  ===============  ======================
mcg_lane      54 of 266  54 (42)    54 (25)    121 of 266       0
mcg_normgen   36 of 120  36 (19)    36 (19)    74 of 120        0
mcg_top       310/1,550  310 (163)  310 (132)  605 of 1,550     0
============  =========  =========  =========  ===============  ======================

Numbers in brackets are the windows that no earlier draw had covered. Every
run passed the deck, and all markers fell in the stock classes that the
sign-off command sets aside (21,392 to 21,809 in the lane, 15,315 to
16,225 in the generator, 210,026 to 213,527 at the top). We did not check
the rest of the windows.

Hand-off views
--------------

``make handoff-mcg_lane``, ``handoff-mcg_normgen`` and ``handoff-mcg_top``
in the release clone gathered nine views a level, with the Liberty views
written after sign-off on its parasitics. Their manifests:

.. code-block:: text

   mcg_lane
   e0ad6d7bac534b11ce09300fe7838262cec4cabdcfffca33ecace9d17eb58162  mcg_lane.func.sdc
   cd0155d16e317957656eb03266b1a3c86e6271add3e949479ab6837f2e5fc2f4  mcg_lane.gds
   c6530ef541cc8a99eba1d6cf07beb2643f6459e3465821cc7b17ff798a2402b4  mcg_lane.lef
   dbd926edf8f624d201c12d343b7c14c8a1c1fdd19a8b6b8dd8e8ebbda40ec3c7  mcg_lane.shift.sdc
   24683632e4a7b8d53287a3a08d1930f84545d8107a222cc462ebeed07f08d74a  mcg_lane.spef
   eba740a8f352f64034853e9a26ad034067e166d27cfc12a949cc660ac828ae29  mcg_lane.v
   7d10a82abfef884cb03ea69440bfc488e336abbcfed64026caa5182af1a28e75  mcg_lane_FF.lib
   87be639b6fd6dcf43f3e8069eb49d80a5b6baf5b086c955bd9083608b5d53e69  mcg_lane_SS.lib
   d53f6c6527c5e4421bd7e3f72a106933fe1efe26405dc35cd5a3149fae2f4eb8  mcg_lane_TT.lib
   mcg_normgen
   12262aa517c2eef6f0a32d45e1ce61cd1c4517b35ea7f3634626c4b976e00222  mcg_normgen.func.sdc
   c55873093b8b53413ac85f12a28f815092e0fafeaeeab95d84ac625e95db4222  mcg_normgen.gds
   18720ec3bf02ad4608c8560aedb5c06dfe04ee4bed89a846e3b5f408edb778b4  mcg_normgen.lef
   ab3fdb7a8d879cfa1068abc1827781d2a7c3fed13d03ed0998ec8f3fd444eebd  mcg_normgen.shift.sdc
   a37ef411b97042b3c46e0e3060c7069ecd51b74fc2b9b9cbafa0f8e3ecec3f36  mcg_normgen.spef
   01a9447d5a43a09966c3bda42b64a08c6ae108062c8e679c6337f0b1d833d6d9  mcg_normgen.v
   5dd1a163ffe4aac69c31923c0c8b1599b1f20b306194b8622dc5b3df5a05bb26  mcg_normgen_FF.lib
   140c6bc76507e34ce5dfcc9192332c934574c17688a20ff1108b59eec1d26e99  mcg_normgen_SS.lib
   160a6d5afb3efe352a93f86e7832cc6d4c3f6d309b64bd68b34e04afca08c868  mcg_normgen_TT.lib
   mcg_top
   7ed47a90404a019c840ef2f2f3a62357f356d00f8569338ea8c8b536fc9b57ba  mcg_top.func.sdc
   5ea6be443f5042d28ba90547c108ffddf899d95c7e03f0594a3419f39423529d  mcg_top.gds
   2ef631b68a54deb1442106c4c51af9acdacf87e2c39473b7ea68d1f5422aab37  mcg_top.lef
   a6668da3f68d6f699410f521f5854aefa24d3ca244fc20b9d2f5c406c214f76e  mcg_top.shift.sdc
   fc4c1604cee11096a3d81e22e830858448ca432e30e0abbf3d1db5e1a120b01e  mcg_top.spef
   95d10a3eecbb532ddbee1a4bb6920e04c38e867dbfd746bf76f5bccc8f5c0b6f  mcg_top.v
   b022f89bee2474e3f944c849b08710fca2d7e026cbdd0844c92720fb2dc242c9  mcg_top_FF.lib
   e53b609ef6d431fc3ba75b0b1891700d1685e71758995b0c1d4360ecdb3aaa5c  mcg_top_SS.lib
   d4230834bc305e46b8106649159d97f7d521797a72d88ac32608d66ba9a09a4d  mcg_top_TT.lib

The GDS sums change at every merge, because the merge writes dates into
the file. ``make handoff-checks`` on the release clone gave:

=========================  ==========================================================  ======
Check                      Result                                                      Verdict
=========================  ==========================================================  ======
manifest                   nine views a level, each sum checks                         PASS
abstract                   each LEF against its routed DEF                             PASS
netlist                    each netlist against one written afresh from the database   PASS
view timing, lane          10 arcs over 5 ps at SS, worst ``job_valid`` setup +7.67 ps  FAIL
view timing, generator     2 arcs over 5 ps at SS, worst ``cfg_valid`` setup +5.19 ps   FAIL
view timing, top           every arc within 5 ps at SS, TT and FF                      PASS
views against flat         flat up to 7.8 ps below the views on hold at FF and up to   FAIL
                           17.5 ps on setup in shift at SS
=========================  ==========================================================  ======

The view-timing misses are setup arcs that the views give too long, so
they are pessimistic at the placing level. The flat-against-views misses
lie on the top's own input paths (``u_front.u_port``) and on ``res_data[7]``
in shift. These input delays count from the mean clock arrival of the
registers, which flat timing takes over the partitions' registers too, so
flat reads them later than the top's sign-off does. Flat timing is the
stricter of the two and passes at every corner.

Port budgets
------------

``make port-budgets`` ran on the ``dbcd2bf`` build, whose layouts are the
release's. Every setup share is met. Four update bits miss the outside hold
margin at SS by 0.2 to 2.6 ps, with every flat hold slack positive. The
tables are in the Partitions document, section Port budgets, and the miss
stands in ``signoff/pending``.

Not run or not met
------------------

* ``signoff run --release`` was not run. The sign-off command's release
  bars take only the design's own bench, which is why the lane's own bench
  is now its design bench, but a release run also fails on any open item.
* The open items of ``signoff/pending`` (port budgets, view timing, views
  against flat) are project checks outside the sign-off command.
* Flat hold at FF is met by 1.5 ps, on the top's job inputs.
