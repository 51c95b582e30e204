Sign-off at commit 40af214 with local changes: OPEN. On the pending list: boundary-cycles, mcg_lane_p2, mcg_top_p2.

============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level                         Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane_p2                   OPEN     +44.7     +8.9     64,982  55.7    0.38  32.3      231.6       0       mutants (open)
mcg_normgen_p2                PASS     +62.4     +10.8    31,694  56.6    0.41  22.0      182.9       0
mcg_top_p2 (mcg_top_p2_eco1)  OPEN     +121.4    +6.9     27,977  80.8    1.17  189.2     424.2       0       levels (open)
============================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

===================  =============  ====================================================================================================================================================
Own check            Verdict        Figures
===================  =============  ====================================================================================================================================================
scan-shift           PASS
reset-xcheck         PASS
axi-gap              PASS
count-cycles         PASS
floorplan-routes-p2  PASS
boundary-cycles      FAIL (listed)
generator-checksum   PASS
mutant-proofs        PASS
flat-timing          PASS           func SS setup +44.7, hold +28.5 ps; func FF setup +366.7, hold +10.7 ps; shift SS setup +5443.2, hold +22.7 ps; shift FF setup +5656.9, hold +4.5 ps
ir-sum               PASS           VDD 1.58 % (1.17 top, 0.41 mcg_normgen_p2); VSS 1.43 % (1.03 top, 0.40 mcg_normgen_p2)
cell-mix             PASS           mcg_top_p2 SLVT 5.1 %; mcg_lane_p2 SLVT 7.2 %; mcg_normgen_p2 SLVT 12.1 %; all SLVT 7.5 %
clock-report         PASS           SS 405 to 446 ps; TT 300 to 333 ps; FF 241 to 269 ps
port-budgets         PASS
===================  =============  ====================================================================================================================================================
