# -----------------------------------------------------------------------------
# levels_tile.def : small routed tile for the crosstalk extraction cases
# -----------------------------------------------------------------------------
# Hand-written. Three kit cells (BUFx2, DFFHQNx1, INVx1 of the 7.5-track
# LVT library) in row 8, five routed nets on M1 to M5, three M5 pins on the
# south and north edges, and M1 supply rails. Wires meet at their end
# points and vias land inside the cells' M1 pin shapes, so that the
# extractor joins every pin. n_q and dec_out run side by side on M4 for
# 5.4 um, so the extraction keeps a coupling between them. The netlist is
# levels_tile.v and the top's abstract of it levels_tile.lef.
# The merge script reads no DEF comment: the test strips these lines.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_in BUFx2_ASAP7_75t_L + PLACED ( 1512 2700 ) N ;
    - r_dec DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2700 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 9180 2700 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( -4860 -9 ) ( 4860 9 )
        + FIXED ( 5400 4590 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M1 ( -4860 -9 ) ( 4860 9 )
        + FIXED ( 5400 4860 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2808 200 ) N ;
    - dec_out + NET dec_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3792 5200 ) N ;
    - sym_in + NET sym_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1539 200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 10260 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 10260 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 10260 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 10260 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 10260 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 10260 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 10260 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4590 ) ( 10260 4590 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 10260 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 10260 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 10260 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 10260 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2700 ) ( 10260 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 10260 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3780 ) ( 10260 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4320 ) ( 10260 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4860 ) ( 10260 4860 ) ;
END SPECIALNETS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( r_dec CLK ) + USE CLOCK
      + ROUTED M5 ( 2808 200 ) ( * 1500 )
      NEW M3 ( 2808 1500 ) ( * 2900 )
      NEW M4 ( 2808 1500 ) VIA45
      NEW M3 ( 2808 1500 ) VIA34
      NEW M2 ( 2808 2900 ) VIA23
      NEW M1 ( 2808 2900 ) VIA12 ;
    - dec_out ( PIN dec_out ) ( u_out Y ) + USE SIGNAL
      + ROUTED M3 ( 9315 2835 ) ( * 3948 )
      NEW M4 ( 3792 3948 ) ( 9315 * )
      NEW M5 ( 3792 3948 ) ( * 5200 )
      NEW M4 ( 3792 3948 ) VIA45
      NEW M3 ( 9315 3948 ) VIA34
      NEW M2 ( 9315 2835 ) VIA23
      NEW M1 ( 9315 2835 ) VIA12 ;
    - n_in ( u_in Y ) ( r_dec D ) + USE SIGNAL
      + ROUTED M2 ( 1755 2781 ) ( 2943 * )
      NEW M1 ( 1755 2781 ) VIA12
      NEW M1 ( 2943 2781 ) VIA12 ;
    - n_q ( r_dec QN ) ( u_out A ) + USE SIGNAL
      + ROUTED M3 ( 3753 2835 ) ( * 3900 )
      NEW M4 ( 3753 3900 ) ( 9207 * )
      NEW M3 ( 9207 2835 ) ( * 3900 )
      NEW M3 ( 3753 3900 ) VIA34
      NEW M3 ( 9207 3900 ) VIA34
      NEW M2 ( 3753 2835 ) VIA23
      NEW M2 ( 9207 2835 ) VIA23
      NEW M1 ( 3753 2835 ) VIA12
      NEW M1 ( 9207 2835 ) VIA12 ;
    - sym_in ( PIN sym_in ) ( u_in A ) + USE SIGNAL
      + ROUTED M5 ( 1539 200 ) ( * 1500 )
      NEW M3 ( 1539 1500 ) ( * 2835 )
      NEW M4 ( 1539 1500 ) VIA45
      NEW M3 ( 1539 1500 ) VIA34
      NEW M2 ( 1539 2835 ) VIA23
      NEW M1 ( 1539 2835 ) VIA12 ;
END NETS
END DESIGN
