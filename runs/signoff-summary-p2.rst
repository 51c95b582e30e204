Sign-off at commit 8fd058c with local changes: FAIL.

==============  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level           Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
==============  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane_p2     FAIL     +44.8     +9.9     65,290  55.9    0.41  32.5      234.4       0       mutants (fail)
mcg_normgen_p2  FAIL     +62.4     +10.8    31,694  56.6    0.41  22.0      182.9       0       frozen (error)
mcg_top_p2      FAIL     +60.4     +8.4     27,387  80.8    1.16  190.5     407.0       0       levels (fail)
==============  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

===================  =======  ===================================================================================================================================================
Own check            Verdict  Figures
===================  =======  ===================================================================================================================================================
scan-shift           PASS
reset-xcheck         PASS
axi-gap              PASS
count-cycles         PASS
flat-timing          PASS     func SS setup +44.8, hold +29.1 ps; func FF setup +349.4, hold +9.9 ps; shift SS setup +5439.6, hold +29.1 ps; shift FF setup +5650.4, hold +9.9 ps
ir-sum               PASS     VDD 1.57 % (1.16 top, 0.41 mcg_normgen_p2); VSS 1.43 % (1.02 top, 0.41 mcg_lane_p2)
cell-mix             PASS     mcg_top_p2 SLVT 1.0 %; mcg_lane_p2 SLVT 8.1 %; mcg_normgen_p2 SLVT 12.1 %; all SLVT 7.9 %
clock-report         PASS     SS 382 to 443 ps; TT 284 to 330 ps; FF 226 to 266 ps
port-budgets         FAIL
floorplan-routes-p2  PASS
boundary-cycles      FAIL
===================  =======  ===================================================================================================================================================
