VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO quarto_ace
  FOREIGN quarto_ace 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 189.54 BY 126.36 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  94.734 0 94.758 0.084 ;
    END
  END core_clk
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.472 0.084 17.496 ;
    END
  END cap_valid
  OBS
    LAYER M6 ;
      RECT  0 0 189.54 126.36 ;
    LAYER M7 ;
      RECT  0.064 0.000 0.160 126.360 ;
      RECT  0.256 0.000 0.352 126.360 ;
      RECT  0.448 0.000 0.544 126.360 ;
      RECT  0.640 0.000 0.928 126.360 ;
      RECT  1.024 0.000 1.120 126.360 ;
      RECT  1.216 0.000 1.312 126.360 ;
  END
END quarto_ace

END LIBRARY
