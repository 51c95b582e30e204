VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10800 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + LAYER M6 ( -9000 -5544 ) ( 9000 -5256 )
        + FIXED ( 10080 8100 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10080 5400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 20118 5412 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 20118 6852 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8028 42 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12028 10758 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1080 8100 ) ( 19080 8100 )
      NEW M6 288 + SHAPE STRIPE ( 1080 8100 ) ( 19080 8100 ) ;
    - VSS ( * VSS )
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 19080 5400 )
      NEW M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 19080 5400 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk )
      + ROUTED M4 ( 20118 5412 ) ( 15000 * ) M3M4_PR
      NEW M3 ( 15000 5412 ) ( * 3000 ) M2M3_PR
      NEW M2 ( 15000 3000 ) ( 14000 * ) ;
    - data_in[0] ( PIN data_in[0] )
      + ROUTED M4 ( 20118 6852 ) ( 16000 * ) ;
    - data_out[0] ( PIN data_out[0] )
      + ROUTED M5 ( 8028 42 ) ( * 2000 ) M4M5_PR
      NEW M4 ( 8028 2000 ) ( 9000 * ) ;
    - ready ( PIN ready )
      + ROUTED M5 ( 12028 10758 ) ( * 9000 ) ;
END NETS
END DESIGN
