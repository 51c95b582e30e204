VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcg_normgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96174 118584 ) ;
END DESIGN
