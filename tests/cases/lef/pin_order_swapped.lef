VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO salamis_dlm
  FOREIGN salamis_dlm 0 0 ;
  CLASS BLOCK ;
  SIZE 172.04 BY 239.76 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.808 0.084 119.832 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.04 0 35.064 0.084 ;
    END
  END core_rst_n
  PIN dfe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  171.956 119.808 172.04 119.832 ;
    END
  END dfe_clk
  PIN m_dfe_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  171.956 69.12 172.04 69.144 ;
    END
  END m_dfe_tdata[33]
  PIN m_dfe_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  171.956 69.216 172.04 69.24 ;
    END
  END m_dfe_tdata[41]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END s_axis_tready
  PIN s_axis_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.104 0.084 7.128 ;
    END
  END s_axis_tuser[6]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.648 0 3.672 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.744 0 3.768 0.084 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  14.728 2.151 15.272 237.609 ;
        RECT  44.728 2.151 45.272 237.609 ;
        RECT  74.728 2.151 75.272 237.609 ;
        RECT  104.728 2.151 105.272 237.609 ;
        RECT  134.728 2.151 135.272 237.609 ;
        RECT  164.728 2.151 165.272 237.609 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  24.728 2.151 25.272 237.609 ;
        RECT  54.728 2.151 55.272 237.609 ;
        RECT  84.728 2.151 85.272 237.609 ;
        RECT  114.728 2.151 115.272 237.609 ;
        RECT  144.728 2.151 145.272 237.609 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  2.16 2.16 169.88 237.6 ;
    LAYER M7 ;
     RECT  44.728 2.151 45.272 237.609 ;
     RECT  52.1 40.2 57.9 40.232 ;
  END
END salamis_dlm

END LIBRARY
