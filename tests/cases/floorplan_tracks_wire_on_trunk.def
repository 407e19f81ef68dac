VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 2 ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 19988 6012 ) N ;
    - coef_last + NET coef_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 19988 4044 ) N ;
END PINS
NETS 2 ;
    - coef_valid ( PIN coef_valid )
      + ROUTED M7 ( 1168 2000 ) ( * 6016 ) VIA67
      NEW M6 ( 1168 6016 ) ( 16000 * ) VIA56
      NEW M5 ( 16000 6016 ) ( * 6012 ) VIA45
      NEW M4 ( 16000 6012 ) ( 19988 * ) ;
    - coef_last ( PIN coef_last )
      + ROUTED M7 ( 1232 2000 ) ( * 4048 ) VIA67
      NEW M6 ( 1232 4048 ) ( 16000 * ) VIA56
      NEW M5 ( 16000 4048 ) ( * 4044 ) VIA45
      NEW M4 ( 16000 4044 ) ( 19988 * ) ;
END NETS
END DESIGN
