VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN missing_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_block mcg_block + FIXED ( 5000 5000 ) FS ;
END COMPONENTS
END DESIGN
