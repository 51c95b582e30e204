VERSION 5.8 ;
DESIGN mcg_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 25 ;
    - _00000_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _00001_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1054 1080 ) N ;
    - _00002_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1108 1080 ) N ;
    - _00003_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1162 1080 ) N ;
    - _00004_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1216 1080 ) N ;
    - _00005_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1270 1080 ) N ;
    - _00006_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1324 1080 ) N ;
    - _00007_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1378 1080 ) N ;
    - _00008_ FILLER_ASAP7_75t_SL + PLACED ( 1432 1080 ) N ;
    - _00009_ FILLER_ASAP7_75t_SL + PLACED ( 1486 1080 ) N ;
    - _00010_ FILLER_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - _00011_ FILLER_ASAP7_75t_SL + PLACED ( 1594 1080 ) N ;
    - _00012_ FILLER_ASAP7_75t_SL + PLACED ( 1648 1080 ) N ;
    - _00013_ FILLER_ASAP7_75t_SL + PLACED ( 1702 1080 ) N ;
    - _00014_ FILLER_ASAP7_75t_SL + PLACED ( 1756 1080 ) N ;
    - _00015_ FILLER_ASAP7_75t_SL + PLACED ( 1810 1080 ) N ;
    - _00016_ FILLER_ASAP7_75t_SL + PLACED ( 1864 1080 ) N ;
    - _00017_ TAPCELL_ASAP7_75t_L + PLACED ( 1918 1080 ) N ;
    - _00018_ TAPCELL_ASAP7_75t_L + PLACED ( 1972 1080 ) N ;
    - _00019_ fakeram_256x64 + PLACED ( 2026 1080 ) N ;
    - _00020_ mcg_lane + PLACED ( 2080 1080 ) N ;
    - _00021_ mcg_lane + PLACED ( 2134 1080 ) N ;
    - _00022_ mcg_lane + PLACED ( 2188 1080 ) N ;
    - _00023_ mcg_lane + PLACED ( 2242 1080 ) N ;
    - _00024_ mcg_normgen + PLACED ( 2296 1080 ) N ;
END COMPONENTS
END DESIGN
