# Fixture for scripts/check_cells.py: 3 SLVT of 9 logic cells (33.3%), over the 28% limit
VERSION 5.8 ;
DESIGN fixture ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
- u0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
- u6 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
- u7 NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
- u8 NAND2xp5_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
- u9 TAPCELL_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
