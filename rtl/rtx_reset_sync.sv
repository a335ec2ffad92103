module rtx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= !rst_n_in;
    stage_q[1] <= stage_q[0];
    stage_q[2] <= stage_q[1];
  end

  assign rst_out = stage_q[2];

endmodule
