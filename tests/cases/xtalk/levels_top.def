# -----------------------------------------------------------------------------
# levels_top.def : small routed top with two tiles, for the same cases
# -----------------------------------------------------------------------------
# Hand-written. Two instances of levels_tile.def's sdm_tile in orientation
# N, u_tile0 at ( 1080 2160 ) and u_tile1 at ( 13500 2160 ), and three
# BUFx2 cells in the rows below them. Top nets end on the tiles' M5 pins
# 24 nm inside the tile outline, as the router leaves them, and so away
# from the point where the tile's own wiring starts: only the pin's shape
# joins the two. They are feed[0] and feed[1] on sym_in, clk_core on both
# clk_core pins, dec_out[0] and dec_out[1] on dec_out. tx_out runs on
# M6 at y = 6084 over both tiles, above the M4 wires of the tiles' n_q
# and dec_out. The netlist is levels_top.v.
# The merge script reads no DEF comment: the test strips these lines.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25920 9720 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 460 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 460 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 460 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 460 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_feed0 BUFx2_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_feed1 BUFx2_ASAP7_75t_L + PLACED ( 14796 1080 ) N ;
    - u_tile0 sdm_tile + FIXED ( 1080 2160 ) N ;
    - u_tile1 sdm_tile + FIXED ( 13500 2160 ) N ;
    - u_tx BUFx2_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( -12420 -9 ) ( 12420 9 )
        + FIXED ( 12960 1350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M1 ( -12420 -9 ) ( 12420 9 )
        + FIXED ( 12960 1620 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3888 200 ) N ;
    - dec_out[0] + NET dec_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4872 9520 ) N ;
    - dec_out[1] + NET dec_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 17292 9520 ) N ;
    - sym_in[0] + NET sym_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2403 200 ) N ;
    - sym_in[1] + NET sym_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 14823 200 ) N ;
    - tx_in + NET tx_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 1215 ) N ;
    - tx_out + NET tx_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + FIXED ( 25720 6084 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 25380 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 25380 1350 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 25380 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 25380 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 25380 1620 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_tile0 clk_core ) ( u_tile1 clk_core ) + USE CLOCK
      + ROUTED M5 ( 3888 200 ) ( * 1800 )
      NEW M5 ( 3888 1800 ) ( * 2184 )
      NEW M4 ( 3888 1800 ) ( 16308 * )
      NEW M5 ( 16308 1800 ) ( * 2184 )
      NEW M4 ( 3888 1800 ) VIA45
      NEW M4 ( 16308 1800 ) VIA45 ;
    - dec_out[0] ( PIN dec_out[0] ) ( u_tile0 dec_out ) + USE SIGNAL
      + ROUTED M5 ( 4872 7536 ) ( * 9520 ) ;
    - dec_out[1] ( PIN dec_out[1] ) ( u_tile1 dec_out ) + USE SIGNAL
      + ROUTED M5 ( 17292 7536 ) ( * 9520 ) ;
    - feed[0] ( u_feed0 Y ) ( u_tile0 sym_in ) + USE SIGNAL
      + ROUTED M5 ( 2619 1215 ) ( * 2184 )
      NEW M1 ( 2619 1215 ) VIA12
      NEW M2 ( 2619 1215 ) VIA23
      NEW M3 ( 2619 1215 ) VIA34
      NEW M4 ( 2619 1215 ) VIA45 ;
    - feed[1] ( u_feed1 Y ) ( u_tile1 sym_in ) + USE SIGNAL
      + ROUTED M5 ( 15039 1215 ) ( * 2184 )
      NEW M1 ( 15039 1215 ) VIA12
      NEW M2 ( 15039 1215 ) VIA23
      NEW M3 ( 15039 1215 ) VIA34
      NEW M4 ( 15039 1215 ) VIA45 ;
    - sym_in[0] ( PIN sym_in[0] ) ( u_feed0 A ) + USE SIGNAL
      + ROUTED M5 ( 2403 200 ) ( * 1215 )
      NEW M1 ( 2403 1215 ) VIA12
      NEW M2 ( 2403 1215 ) VIA23
      NEW M3 ( 2403 1215 ) VIA34
      NEW M4 ( 2403 1215 ) VIA45 ;
    - sym_in[1] ( PIN sym_in[1] ) ( u_feed1 A ) + USE SIGNAL
      + ROUTED M5 ( 14823 200 ) ( * 1215 )
      NEW M1 ( 14823 1215 ) VIA12
      NEW M2 ( 14823 1215 ) VIA23
      NEW M3 ( 14823 1215 ) VIA34
      NEW M4 ( 14823 1215 ) VIA45 ;
    - tx_in ( PIN tx_in ) ( u_tx A ) + USE SIGNAL
      + ROUTED M4 ( 200 1215 ) ( 567 * )
      NEW M3 ( 567 1215 ) VIA34
      NEW M2 ( 567 1215 ) VIA23
      NEW M1 ( 567 1215 ) VIA12 ;
    - tx_out ( u_tx Y ) ( PIN tx_out ) + USE SIGNAL
      + ROUTED M5 ( 783 1215 ) ( * 6084 )
      NEW M6 ( 783 6084 ) ( 25720 * )
      NEW M1 ( 783 1215 ) VIA12
      NEW M2 ( 783 1215 ) VIA23
      NEW M3 ( 783 1215 ) VIA34
      NEW M4 ( 783 1215 ) VIA45
      NEW M5 ( 783 6084 ) VIA56 ;
END NETS
END DESIGN
