VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vrf
  FOREIGN vrf 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 238.68 BY 119.34 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.084 ;
    END
  END aclk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 0 121.08 0.084 ;
    END
  END clk
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.596 39.744 238.68 39.768 ;
    END
  END res_data[0]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.596 46.08 238.68 46.104 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.596 45.984 238.68 46.008 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.424 0 131.448 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 0 38.616 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.024 0 45.048 0.084 ;
    END
  END scan_out[0]
  PIN trk_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.084 62.232 ;
    END
  END trk_ready
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END trk_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  216.36 2.151 217.96 117.189 ;
        RECT  116.36 2.151 117.96 117.189 ;
        RECT  16.36 2.151 17.96 117.189 ;
      LAYER M8 ;
        RECT  2.16 116.188 236.52 116.732 ;
        RECT  2.16 58.588 236.52 59.132 ;
        RECT  2.16 4.588 236.52 5.132 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  226.36 2.151 227.96 117.189 ;
        RECT  126.36 2.151 127.96 117.189 ;
        RECT  26.36 2.151 27.96 117.189 ;
      LAYER M8 ;
        RECT  2.16 114.388 236.52 114.932 ;
        RECT  2.16 56.788 236.52 57.332 ;
        RECT  2.16 2.788 236.52 3.332 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 238.68 119.34 ;
    LAYER M2 ;
     RECT  0 0 238.68 119.34 ;
    LAYER M3 ;
     RECT  0 0 238.68 119.34 ;
    LAYER M4 ;
     RECT  0 0 238.68 119.34 ;
    LAYER M5 ;
     RECT  0 0 238.68 119.34 ;
  END
END vrf
END LIBRARY
