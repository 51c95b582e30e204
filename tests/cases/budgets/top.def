VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcg_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_lane1 mcg_lane + FIXED ( 2160 2166 ) FS ;
END COMPONENTS
END DESIGN
