# -----------------------------------------------------------------------------
# levels_tile.lef : abstract of the small tile, for the top's extraction
# -----------------------------------------------------------------------------
# Hand-written from levels_tile.def: its outline, its pins at the same
# places and an obstruction over the whole outline on every layer that the
# tile routes (M1 to M5), as the router writes a partition's abstract.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sdm_tile
  FOREIGN sdm_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.796 0 2.82 0.4 ;
    END
  END clk_core
  PIN dec_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.78 5 3.804 5.4 ;
    END
  END dec_out
  PIN sym_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.527 0 1.551 0.4 ;
    END
  END sym_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT  0.54 4.581 10.26 4.599 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT  0.54 4.851 10.26 4.869 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M2 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M3 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M4 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M5 ;
     RECT  0 0 10.8 5.4 ;
  END
END sdm_tile

END LIBRARY
