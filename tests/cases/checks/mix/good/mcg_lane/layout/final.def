VERSION 5.8 ;
DESIGN mcg_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 29 ;
    - _00000_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _00001_ SDFHx1_ASAP7_75t_L + PLACED ( 1054 1080 ) N ;
    - _00002_ SDFHx1_ASAP7_75t_L + PLACED ( 1108 1080 ) N ;
    - _00003_ SDFHx1_ASAP7_75t_L + PLACED ( 1162 1080 ) N ;
    - _00004_ SDFHx1_ASAP7_75t_L + PLACED ( 1216 1080 ) N ;
    - _00005_ INVx1_ASAP7_75t_L + PLACED ( 1270 1080 ) N ;
    - _00006_ INVx1_ASAP7_75t_L + PLACED ( 1324 1080 ) N ;
    - _00007_ AND2x2_ASAP7_75t_SL + PLACED ( 1378 1080 ) N ;
    - _00008_ AND2x2_ASAP7_75t_SL + PLACED ( 1432 1080 ) N ;
    - _00009_ AND2x2_ASAP7_75t_SL + PLACED ( 1486 1080 ) N ;
    - _00010_ FILLER_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - _00011_ FILLER_ASAP7_75t_SL + PLACED ( 1594 1080 ) N ;
    - _00012_ FILLER_ASAP7_75t_SL + PLACED ( 1648 1080 ) N ;
    - _00013_ FILLER_ASAP7_75t_SL + PLACED ( 1702 1080 ) N ;
    - _00014_ FILLER_ASAP7_75t_SL + PLACED ( 1756 1080 ) N ;
    - _00015_ FILLER_ASAP7_75t_SL + PLACED ( 1810 1080 ) N ;
    - _00016_ FILLER_ASAP7_75t_SL + PLACED ( 1864 1080 ) N ;
    - _00017_ FILLER_ASAP7_75t_SL + PLACED ( 1918 1080 ) N ;
    - _00018_ FILLER_ASAP7_75t_SL + PLACED ( 1972 1080 ) N ;
    - _00019_ FILLER_ASAP7_75t_SL + PLACED ( 2026 1080 ) N ;
    - _00020_ FILLER_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - _00021_ FILLER_ASAP7_75t_SL + PLACED ( 2134 1080 ) N ;
    - _00022_ FILLERxp5_ASAP7_75t_L + PLACED ( 2188 1080 ) N ;
    - _00023_ FILLERxp5_ASAP7_75t_L + PLACED ( 2242 1080 ) N ;
    - _00024_ FILLERxp5_ASAP7_75t_L + PLACED ( 2296 1080 ) N ;
    - _00025_ TAPCELL_ASAP7_75t_L + PLACED ( 2350 1080 ) N ;
    - _00026_ TAPCELL_ASAP7_75t_L + PLACED ( 2404 1080 ) N ;
    - _00027_ fakeram_256x128 + PLACED ( 2458 1080 ) N ;
    - _00028_ fakeram_256x128 + PLACED ( 2512 1080 ) N ;
END COMPONENTS
END DESIGN
