VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO part
  FOREIGN part 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 5.4 20.16 5.424 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 6.84 20.16 6.864 ;
    END
  END data_in[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.016 10.716 12.04 10.8 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 7.956 19.08 8.244 ;
        RECT  1.08 2.556 19.08 2.844 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 5.256 19.08 5.544 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M2 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M3 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M4 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M5 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M6 ;
     RECT  0 0 20.16 10.8 ;
  END
END part
END LIBRARY
