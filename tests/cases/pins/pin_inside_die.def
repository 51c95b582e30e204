# Two pins, of which res_valid stands 5 um inside the die's west edge.
VERSION 5.8 ;
DESIGN pin_inside_die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 2 ;
    - job_valid + NET job_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10092 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5042 10188 ) N ;
END PINS
END DESIGN
