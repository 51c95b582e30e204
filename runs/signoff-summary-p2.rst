Sign-off at commit 1c01e33: OPEN. On the pending list: boundary-cycles, mcg_lane_p2, mcg_top_p2.

============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level                         Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane_p2                   OPEN     +49.2     +9.2     64,846  55.8    0.41  32.6      231.8       0       mutants (open)
mcg_normgen_p2                PASS     +62.4     +10.8    31,694  56.6    0.41  22.0      182.9       0
mcg_top_p2 (mcg_top_p2_eco1)  OPEN     +95.7     +13.7    27,801  80.8    1.16  190.9     406.7       0       levels (open)
============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

===================  =============  =====================================================================================================================================================
Own check            Verdict        Figures
===================  =============  =====================================================================================================================================================
scan-shift           PASS
reset-xcheck         PASS
axi-gap              PASS
count-cycles         PASS
floorplan-routes-p2  PASS
boundary-cycles      FAIL (listed)
generator-checksum   PASS
mutant-proofs        PASS
flat-timing          PASS           func SS setup +49.2, hold +29.4 ps; func FF setup +347.7, hold +10.0 ps; shift SS setup +5448.0, hold +29.4 ps; shift FF setup +5649.3, hold +10.0 ps
ir-sum               PASS           VDD 1.57 % (1.16 top, 0.41 mcg_normgen_p2); VSS 1.43 % (1.02 top, 0.41 mcg_lane_p2)
cell-mix             PASS           mcg_top_p2 SLVT 4.4 %; mcg_lane_p2 SLVT 7.4 %; mcg_normgen_p2 SLVT 12.1 %; all SLVT 7.6 %
clock-report         PASS           SS 387 to 447 ps; TT 286 to 334 ps; FF 228 to 270 ps
port-budgets         PASS
===================  =============  =====================================================================================================================================================
