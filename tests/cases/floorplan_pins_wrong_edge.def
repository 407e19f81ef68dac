VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
      + PLACED ( 89964 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -80 ) ( 12 0 )
      + PLACED ( 89964 120000 ) N ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 80 12 )
      + PLACED ( 0 8028 ) N ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -80 ) ( 12 0 )
      + PLACED ( 120012 120000 ) N ;
END PINS
END DESIGN
