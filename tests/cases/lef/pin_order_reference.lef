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
        RECT  0 86.112 0.084 86.136 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 0 49.368 0.084 ;
    END
  END core_rst_n
  PIN dfe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.352 86.112 239.436 86.136 ;
    END
  END dfe_clk
  PIN m_dfe_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.352 49.632 239.436 49.656 ;
    END
  END m_dfe_tdata[33]
  PIN m_dfe_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.352 49.728 239.436 49.752 ;
    END
  END m_dfe_tdata[41]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END s_axis_tready
  PIN s_axis_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.088 0.084 5.112 ;
    END
  END s_axis_tuser[6]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 0 5.112 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 0 5.208 0.084 ;
    END
  END scan_in[0]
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
     RECT  52.1 40.2 57.9 40.232 ;
  END
END salamis_dlm

END LIBRARY
