# Fixture for scripts/check_cells.py: physical cells only, no logic cell
VERSION 5.8 ;
DESIGN fixture ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- u0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u1 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u2 DECAPx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
