deliberate test bug: ECO 2 fault, a write to ID answered with OKAY again,
as in releases 1.0 to 1.2. The ECO 2 bench's id_rev run must fail on it.
--- a/build/eco2/src/rtl/sdm_top_ahb_regs.sv
+++ b/build/eco2/src/rtl/sdm_top_ahb_regs.sv
@@ -91,7 +91,7 @@
   // ID is read-only from ECO 2: a write to it is refused as an illegal
   // transfer, so it gets the two-cycle ERROR and opens no data phase.
   assign request_id_write     = hwrite & (request_index == INDEX_ID);
-  assign request_legal        = request_mapped & ~request_id_write & (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
+  assign request_legal        = request_mapped & (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
   assign request_apply        = hwrite & (request_index == INDEX_APPLY);
   assign request_format_write = hwrite & ((request_index == INDEX_CTRL) | (request_index >= INDEX_ALPHA_X));
 
