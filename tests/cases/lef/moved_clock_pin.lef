VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO salamis_dlm
  FOREIGN salamis_dlm 0 0 ;
  CLASS BLOCK ;
  SIZE 239.436 BY 172.26 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.112 0.084 96.136 ;
    END
  END core_clk
  PIN dfe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.352 86.112 239.436 86.136 ;
    END
  END dfe_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  14.728 2.151 15.272 170.109 ;
        RECT  44.728 2.151 45.272 170.109 ;
        RECT  74.728 2.151 75.272 170.109 ;
        RECT  104.728 2.151 105.272 170.109 ;
        RECT  134.728 2.151 135.272 170.109 ;
        RECT  164.728 2.151 165.272 170.109 ;
        RECT  194.728 2.151 195.272 170.109 ;
        RECT  224.728 2.151 225.272 170.109 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  24.728 2.151 25.272 170.109 ;
        RECT  54.728 2.151 55.272 170.109 ;
        RECT  84.728 2.151 85.272 170.109 ;
        RECT  114.728 2.151 115.272 170.109 ;
        RECT  144.728 2.151 145.272 170.109 ;
        RECT  174.728 2.151 175.272 170.109 ;
        RECT  204.728 2.151 205.272 170.109 ;
        RECT  234.728 2.151 235.272 170.109 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  2.16 2.16 237.276 170.1 ;
    LAYER M7 ;
     RECT  44.728 2.151 45.272 170.109 ;
     RECT  52.1 40.2 74.9 40.232 ;
  END
END salamis_dlm

END LIBRARY
