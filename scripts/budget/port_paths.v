// port_paths.v : channel register, 120 um route and tile port buffer, both ways
module port_paths (input clk, input d_in, input d_out, output q_in, output q_out);
  wire route_in, tile_d, tile_q, route_out;
  DFFHQNx2_ASAP7_75t_L r2       (.CLK(clk), .D(d_in), .QN(route_in));
  BUFx2_ASAP7_75t_L    tile_in  (.A(route_in), .Y(tile_d));
  DFFHQNx2_ASAP7_75t_L tile_t0  (.CLK(clk), .D(tile_d), .QN(q_in));
  DFFHQNx2_ASAP7_75t_L tile_t7  (.CLK(clk), .D(d_out), .QN(tile_q));
  BUFx2_ASAP7_75t_L    tile_out (.A(tile_q), .Y(route_out));
  DFFHQNx2_ASAP7_75t_L r11      (.CLK(clk), .D(route_out), .QN(q_out));
endmodule
