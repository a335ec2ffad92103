module block(clk, d, q);
  input clk;
  input d;
  output q;
  wire late;
  SDFHx1_ASAP7_75t_R spare_000_dff_1 (.CLK(clk),
    .QN(late),
    .D(d),
    .SE(spare_000_tie),
    .SI(spare_000_tie));
  SDFHx1_ASAP7_75t_R \u_core.held_q$_DFF_P_  (.CLK(clk),
    .QN(q),
    .D(late),
    .SE(spare_000_tie),
    .SI(spare_000_tie));
endmodule
