VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
END DESIGN
