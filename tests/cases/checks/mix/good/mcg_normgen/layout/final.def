VERSION 5.8 ;
DESIGN mcg_normgen ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 13 ;
    - _00000_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _00001_ SDFHx1_ASAP7_75t_L + PLACED ( 1054 1080 ) N ;
    - _00002_ SDFHx1_ASAP7_75t_L + PLACED ( 1108 1080 ) N ;
    - _00003_ SDFHx1_ASAP7_75t_L + PLACED ( 1162 1080 ) N ;
    - _00004_ OA21x2_ASAP7_75t_SL + PLACED ( 1216 1080 ) N ;
    - _00005_ FILLER_ASAP7_75t_L + PLACED ( 1270 1080 ) N ;
    - _00006_ FILLER_ASAP7_75t_L + PLACED ( 1324 1080 ) N ;
    - _00007_ FILLER_ASAP7_75t_L + PLACED ( 1378 1080 ) N ;
    - _00008_ FILLER_ASAP7_75t_L + PLACED ( 1432 1080 ) N ;
    - _00009_ FILLER_ASAP7_75t_L + PLACED ( 1486 1080 ) N ;
    - _00010_ TAPCELL_ASAP7_75t_L + PLACED ( 1540 1080 ) N ;
    - _00011_ fakeram7_128x64 + PLACED ( 1594 1080 ) N ;
    - _00012_ fakeram7_128x64 + PLACED ( 1648 1080 ) N ;
END COMPONENTS
END DESIGN
