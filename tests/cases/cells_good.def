# Fixture for scripts/check_cells.py: 2 SLVT of 9 logic cells (22.2%), a tap, a filler and a macro
VERSION 5.8 ;
DESIGN fixture ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
- u0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
- u7 NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
- u8 NAND2xp5_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
- u9 TAPCELL_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
- u10 FILLERxp5_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
- u11 fakeregfile_128x64 + PLACED ( 11000 0 ) N ;
END COMPONENTS
END DESIGN
