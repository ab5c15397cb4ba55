// -----------------------------------------------------------------------------
// levels_tile.v : netlist of the small tile in levels_tile.def
// -----------------------------------------------------------------------------
// Hand-written, with the layout's instance and net names. The crosstalk
// annotation links it under levels_top.v as sdm_tile.
module sdm_tile (clk_core, sym_in, dec_out);
  input clk_core;
  input sym_in;
  output dec_out;

  wire n_in;
  wire n_q;

  BUFx2_ASAP7_75t_L u_in (.A(sym_in), .Y(n_in));
  DFFHQNx1_ASAP7_75t_L r_dec (.CLK(clk_core), .D(n_in), .QN(n_q));
  INVx1_ASAP7_75t_L u_out (.A(n_q), .Y(dec_out));
endmodule
