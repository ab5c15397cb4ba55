// -----------------------------------------------------------------------------
// levels_top.v : netlist of the small top in levels_top.def
// -----------------------------------------------------------------------------
// Hand-written, with the layout's instance and net names: two sdm_tile
// instances (levels_tile.v), their feeders and the pass-through buffer.
module sdm_top (clk_core, sym_in, tx_in, dec_out, tx_out);
  input clk_core;
  input [1:0] sym_in;
  input tx_in;
  output [1:0] dec_out;
  output tx_out;

  wire [1:0] feed;

  BUFx2_ASAP7_75t_L u_feed0 (.A(sym_in[0]), .Y(feed[0]));
  BUFx2_ASAP7_75t_L u_feed1 (.A(sym_in[1]), .Y(feed[1]));
  BUFx2_ASAP7_75t_L u_tx (.A(tx_in), .Y(tx_out));

  sdm_tile u_tile0 (.clk_core(clk_core), .sym_in(feed[0]), .dec_out(dec_out[0]));
  sdm_tile u_tile1 (.clk_core(clk_core), .sym_in(feed[1]), .dec_out(dec_out[1]));
endmodule
