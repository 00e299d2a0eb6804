VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blackbuck_cmd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 14000 ) ;
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5000 0 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 8000 0 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 4000 ) N ;
    - coef_data[1] + NET coef_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 5000 ) N ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 20000 6000 ) N ;
    - luma_data[0] + NET luma_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 6000 ) N ;
    - luma_data[1] + NET luma_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 7000 ) N ;
    - luma_valid + NET luma_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 8000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 0 ) ( 272 14000 )
        + FIXED ( 2000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 0 ) ( 272 14000 )
        + FIXED ( 4000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 14000 10000 ) ( 20000 14000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ;
    - clk_reg ( PIN clk_reg ) ;
    - coef_data[0] ( PIN coef_data[0] ) ;
    - coef_data[1] ( PIN coef_data[1] ) ;
    - coef_valid ( PIN coef_valid ) ;
    - luma_data[0] ( PIN luma_data[0] ) ;
    - luma_data[1] ( PIN luma_data[1] ) ;
    - luma_valid ( PIN luma_valid ) ;
END NETS
END DESIGN
