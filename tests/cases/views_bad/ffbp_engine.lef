VERSION 5.8 ;
MACRO ffbp_engine
  FOREIGN ffbp_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.1 20.024 ;
    END
  END core_clk
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22 0.1 22.024 ;
    END
  END fab_clk
  PIN par_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30 0.1 30.024 ;
    END
  END par_data[0]
  PIN par_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40 49.9 40.024 50 ;
    END
  END par_data[1]
  PIN chd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40 0 40.024 0.1 ;
    END
  END chd_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  10 1 11.6 49 ;
    END
  END VDD
  OBS
    LAYER M8 ;
      RECT 0 0 100 50 ;
  END
END ffbp_engine
END LIBRARY
