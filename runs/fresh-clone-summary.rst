Sign-off at commit e207e47: PASS.

======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level                   Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane                PASS     +46.8     +9.2     56,458  56.0    0.41  28.9      256.0       0
mcg_normgen             PASS     +62.4     +10.8    31,694  56.6    0.41  17.6      182.9       0
mcg_top (mcg_top_eco1)  PASS     +42.0     +9.6     27,329  80.7    1.76  170.8     398.3       0
======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

============  =======  ===================================================================================================================================================
Own check     Verdict  Figures
============  =======  ===================================================================================================================================================
scan-shift    PASS
reset-xcheck  PASS
axi-gap       PASS
count-cycles  PASS
flat-timing   PASS     func SS setup +42.0, hold +27.8 ps; func FF setup +352.9, hold +9.2 ps; shift SS setup +5443.4, hold +27.8 ps; shift FF setup +5653.3, hold +9.2 ps
ir-sum        PASS     VDD 2.17 % (1.76 top, 0.41 mcg_normgen); VSS 2.05 % (1.64 top, 0.41 mcg_lane)
cell-mix      PASS     mcg_top SLVT 1.4 %; mcg_lane SLVT 5.2 %; mcg_normgen SLVT 12.1 %; all SLVT 5.6 %
clock-report  PASS     SS 389 to 449 ps; TT 287 to 336 ps; FF 228 to 272 ps
port-budgets  PASS
============  =======  ===================================================================================================================================================
