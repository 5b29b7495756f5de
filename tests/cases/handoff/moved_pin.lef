# Abstract cut down to the pins of layout.def, with adc_clk 72 um off its bond pad, out_valid left out and TopMetal2 open over the seal ring
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO srx_chip
  FOREIGN srx_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2798 BY 2798 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1292 140 1362 ;
    END
  END adc_clk
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1939 140 2009 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 789 140 859 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1508 140 1578 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1220 140 1290 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2798 2798 ;
    LAYER Metal2 ;
     RECT  0 0 2798 2798 ;
    LAYER Metal3 ;
     RECT  0 0 2798 2798 ;
    LAYER Metal4 ;
     RECT  0 0 2798 2798 ;
    LAYER Metal5 ;
     RECT  0 0 2798 2798 ;
    LAYER TopMetal1 ;
     RECT  0 0 2798 2798 ;
    LAYER TopMetal2 ;
     RECT  70 70 2728 2728 ;
  END
END srx_chip
END LIBRARY
