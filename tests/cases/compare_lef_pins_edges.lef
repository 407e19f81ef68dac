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
  PIN cap_basis_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.376 0.084 17.4 ;
    END
  END cap_basis_i[0]
  PIN cap_target_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.664 0.084 113.688 ;
    END
  END cap_target_q[9]
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.76 0.084 113.784 ;
    END
  END cap_valid
  PIN coef_job
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.456 107.04 189.54 107.064 ;
    END
  END coef_job
  PIN coef_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.456 106.944 189.54 106.968 ;
    END
  END coef_last
  PIN coef_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.456 107.232 189.54 107.256 ;
    END
  END coef_ready
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 0 94.776 0.084 ;
    END
  END core_clk
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 126.276 94.776 126.36 ;
    END
  END reg_clk
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 126.276 124.248 126.36 ;
    END
  END reg_rst_n
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.084 ;
    END
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 0 95.784 0.084 ;
    END
  END scan_out[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  182.256 -0.009 183.856 126.369 ;
        RECT  174.768 -0.009 176.368 126.369 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  184.944 -0.04 186.544 126.4 ;
        RECT  177.456 -0.04 179.056 126.4 ;
    END
  END VSS
END quarto_ace

END LIBRARY
