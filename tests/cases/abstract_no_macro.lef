# Case for scripts/check_abstract.tcl: a LEF without a macro
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

END LIBRARY
