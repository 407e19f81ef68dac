VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quarto_ace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 1 ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 19988 6012 ) N ;
END PINS
NETS 1 ;
    - coef_valid ( PIN coef_valid )
      + ROUTED M8 ( 2000 6120 ) ( 16080 * ) VIA78
      NEW M7 ( 16080 6120 ) ( * 6016 ) VIA67
      NEW M6 ( 16080 6016 ) ( 16000 * ) VIA56
      NEW M5 ( 16000 6016 ) ( * 6012 ) VIA45
      NEW M4 ( 16000 6012 ) ( 19988 * ) ;
END NETS
END DESIGN
