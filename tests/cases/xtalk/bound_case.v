// bound_case.v : a small design for the crosstalk delay bound's cases
// (tests/run_xtalk_bound_check.sh). It is named sdm_tile, since the bound's
// tile scope links that name. One register launches through three
// inverters into another on a separate clock branch; a register of a
// second, asynchronous clock drives the aggressor net 'fa'.
module sdm_tile (clk_core, clk_fab, d_in, a_in, q_out, f_out);
  input clk_core, clk_fab, d_in, a_in;
  output q_out, f_out;
  wire ck_l, ck_c, q1n, n1, n2, n3, q2n, fq, fa;
  BUFx2_ASAP7_75t_L ub_l (.A(clk_core), .Y(ck_l));
  BUFx2_ASAP7_75t_L ub_c (.A(clk_core), .Y(ck_c));
  DFFHQNx1_ASAP7_75t_L r_l (.CLK(ck_l), .D(d_in), .QN(q1n));
  INVx1_ASAP7_75t_L u1 (.A(q1n), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L r_c (.CLK(ck_c), .D(n3), .QN(q2n));
  INVx1_ASAP7_75t_L u4 (.A(q2n), .Y(q_out));
  DFFHQNx1_ASAP7_75t_L r_f (.CLK(clk_fab), .D(a_in), .QN(fq));
  INVx1_ASAP7_75t_L u5 (.A(fq), .Y(fa));
  DFFHQNx1_ASAP7_75t_L r_g (.CLK(clk_fab), .D(fa), .QN(f_out));
endmodule
