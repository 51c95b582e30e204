Sign-off at commit f0a1301: PASS.

===========  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
Level        Verdict  Setup ps  Hold ps  Cells   Util %  IR %  Power mW  Latency ps  Router  Checks not passed
===========  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================
mcg_lane     PASS     +80.4     +8.9     62,448  57.6    0.32  27.1      222.0       0
mcg_normgen  PASS     +72.5     +13.0    35,191  58.6    0.41  17.7      182.6       0
mcg_top      PASS     +59.3     +9.9     27,119  80.7    1.69  163.9     385.6       0
===========  =======  ========  =======  ======  ======  ====  ========  ==========  ======  =================

============  =======  =====================================================================================================================================================
Own check     Verdict  Figures
============  =======  =====================================================================================================================================================
scan-shift    PASS
reset-xcheck  PASS
axi-gap       PASS
count-cycles  PASS
flat-timing   PASS     func SS setup +59.3, hold +28.3 ps; func FF setup +318.9, hold +12.0 ps; shift SS setup +5393.9, hold +28.1 ps; shift FF setup +5618.9, hold +12.0 ps
ir-sum        PASS     VDD 2.10 % (1.69 top, 0.41 mcg_normgen); VSS 1.97 % (1.57 top, 0.39 mcg_normgen)
cell-mix      PASS     mcg_top SLVT 1.3 %; mcg_lane SLVT 5.5 %; mcg_normgen SLVT 11.4 %; all SLVT 5.8 %
clock-report  PASS     SS 366 to 414 ps; TT 269 to 310 ps; FF 214 to 252 ps
============  =======  =====================================================================================================================================================
