# Case for scripts/check_abstract.tcl: tile abstract (tests/run_abstract_check.sh gives each change)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sdm_tile
  FOREIGN sdm_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 106.92 BY 53.46 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 53.06 53.784 53.46 ;
    END
  END clk_core
  PIN llr_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.296 0 67.32 0.4 ;
    END
  END llr_out[0]
  PIN sym_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 53.06 18.696 53.46 ;
    END
  END sym_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.458 51.078 105.462 51.366 ;
        RECT  1.458 45.678 105.462 45.966 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 106.92 53.46 ;
    LAYER M6 ;
     RECT  0 0 106.92 53.46 ;
  END
END sdm_tile
END LIBRARY
