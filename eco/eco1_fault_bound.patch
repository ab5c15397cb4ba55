deliberate test bug: ECO 1 fault, the negative LLR bound of the patched
tile back at -32, as in release 1.0. The ECO 1 bench must fail on it.
--- a/build/eco1/src/rtl/sdm_tile_llr_round.sv
+++ b/build/eco1/src/rtl/sdm_tile_llr_round.sv
@@ -17,7 +17,7 @@
   localparam logic signed [ROUND_W-1:0] LLR_MAX = ROUND_W'(2**(LLR_W-1) - 1);
 
   // Symmetric bound, so that the code 100000 never leaves the tile (ECO 1)
-  localparam logic signed [ROUND_W-1:0] LLR_MIN = -LLR_MAX;
+  localparam logic signed [ROUND_W-1:0] LLR_MIN = ROUND_W'(-(2**(LLR_W-1)));
 
   // Round half up, then saturate to -31 to +31
   // floor((x + 2^(S-1)) / 2^S) equals ((2x >>> S) + 1) >>> 1 for every S
