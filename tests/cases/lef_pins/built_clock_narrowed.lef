# mmse_precoder abstract from the layout of run signoff-7: write_abstract_lef in flow/views.tcl, OpenROAD 26Q2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mmse_precoder
  FOREIGN mmse_precoder 0 0 ;
  CLASS BLOCK ;
  SIZE 208.872 BY 140.67 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.888 0 21.912 0.2 ;
    END
  END core_clk
  PIN csi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.816 0.069 42.848 ;
    END
  END csi_data[0]
  PIN prec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  208.803 26.304 208.872 26.336 ;
    END
  END prec_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  200.96 2.151 202.56 138.519 ;
        RECT  179.36 2.151 180.96 138.519 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 208.872 139.874 ;
    LAYER M9 ;
     RECT  0 0 208.872 139.874 ;
  END
END mmse_precoder
END LIBRARY
