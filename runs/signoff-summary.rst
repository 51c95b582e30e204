Sign-off at commit 9d2309c: PASS.

======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level                   Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane                PASS     +57.0     +9.4     55,491  55.7    0.32  28.6      219.9       0
mcg_normgen             PASS     +62.4     +10.8    31,694  56.6    0.41  17.6      182.9       0
mcg_top (mcg_top_eco1)  PASS     +38.3     +9.2     27,838  80.7    1.79  170.1     397.6       0
======================  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

============  =======  ===================================================================================================================================================
Own check     Verdict  Figures
============  =======  ===================================================================================================================================================
scan-shift    PASS
reset-xcheck  PASS
axi-gap       PASS
count-cycles  PASS
flat-timing   PASS     func SS setup +38.3, hold +14.1 ps; func FF setup +355.0, hold +1.5 ps; shift SS setup +5455.5, hold +13.9 ps; shift FF setup +5655.4, hold +1.9 ps
ir-sum        PASS     VDD 2.20 % (1.79 top, 0.41 mcg_normgen); VSS 2.06 % (1.66 top, 0.39 mcg_normgen)
cell-mix      PASS     mcg_top SLVT 3.6 %; mcg_lane SLVT 6.8 %; mcg_normgen SLVT 12.1 %; all SLVT 7.1 %
clock-report  PASS     SS 376 to 413 ps; TT 276 to 311 ps; FF 220 to 253 ps
============  =======  ===================================================================================================================================================
