VERSION 5.8 ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 2000 ) ( 20000 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 100000 2000 ) ( 100000 78000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 2000 ) ( 25000 78000 )
      NEW M9 1600 + SHAPE STRIPE ( 105000 2000 ) ( 105000 78000 ) ;
END SPECIALNETS
END DESIGN
