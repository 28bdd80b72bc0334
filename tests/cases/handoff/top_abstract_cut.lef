# Obstructions opened around the pins and the supply corridors by scripts/cut_abstract.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lsm_top
  FOREIGN lsm_top 0 0 ;
  CLASS BLOCK ;
  SIZE 60.48 BY 40.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 20.06 0.72 20.26 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.48 0.72 20.68 ;
    END
  END rst_n
  PIN p0m_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 20.9 0.72 21.1 ;
    END
  END p0m_req
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.76 19.64 60.48 19.84 ;
    END
  END reg_ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  7.68 32.5 52.8 37.5 ;
        RECT  7.68 12.5 52.8 17.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  7.68 22.5 52.8 27.5 ;
        RECT  7.68 2.5 52.8 7.5 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 60.48 40.32 ;
    LAYER Metal2 ;
     RECT  0 0 60.48 40.32 ;
    LAYER Metal3 ;
     RECT  0 0 60.48 19.43 ;
     RECT  0 19.43 59.55 20.05 ;
     RECT  0 20.05 60.48 20.27 ;
     RECT  0.93 20.27 60.48 20.89 ;
     RECT  0 20.89 60.48 40.32 ;
    LAYER Metal4 ;
     RECT  0 0 60.48 40.32 ;
    LAYER Metal5 ;
     RECT  0 0 60.48 19.85 ;
     RECT  0.93 19.85 60.48 20.47 ;
     RECT  0 20.47 60.48 20.69 ;
     RECT  0.93 20.69 60.48 21.31 ;
     RECT  0 21.31 60.48 40.32 ;
    LAYER TopMetal1 ;
     RECT  0 0 60.48 40.32 ;
    LAYER TopMetal2 ;
     RECT  0 0 60.48 0.5 ;
     RECT  0 9.5 60.48 10.5 ;
     RECT  0 19.5 60.48 20.5 ;
     RECT  0 29.5 60.48 30.5 ;
     RECT  0 39.5 60.48 40.32 ;
  END
END lsm_top

END LIBRARY
