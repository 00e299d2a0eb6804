VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blackbuck_cmd
  FOREIGN blackbuck_cmd 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 14 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0 5.012 0.084 ;
    END
  END clk
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.988 0 8.012 0.084 ;
    END
  END clk_reg
  PIN coef_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 3.988 20 4.012 ;
    END
  END coef_data[0]
  PIN coef_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.988 20 5.012 ;
    END
  END coef_data[1]
  PIN coef_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 5.988 20 6.012 ;
    END
  END coef_valid
  PIN luma_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.084 6.012 ;
    END
  END luma_data[0]
  PIN luma_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.988 0.084 7.012 ;
    END
  END luma_data[1]
  PIN luma_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.988 0.084 8.012 ;
    END
  END luma_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3.728 0 4.272 14 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1.728 0 2.272 14 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 14 14 ;
     RECT  14 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 14 14 ;
     RECT  14 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 14 ;
    LAYER M7 ;
     RECT  0 0 20 14 ;
  END
END blackbuck_cmd
END LIBRARY
