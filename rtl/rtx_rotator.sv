module rtx_rotator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] record,
  input  logic [2:0]   amount,
  output logic [255:0] low_rotated,
  output logic [255:0] high_rotated
);

  logic [255:0] low_coarse;
  logic [255:0] high_coarse;
  logic [255:0] low_coarse_q;
  logic [255:0] high_coarse_q;
  logic [1:0]   fine_q;
  logic         gclk;

  // stage 1, by 0 or 4 granules
  assign low_coarse = amount[2] ? {record[127:0], record[255:128]} : record[255:0];
  assign high_coarse = amount[2] ? {record[383:256], record[511:384]} : record[511:256];

  rtx_clock_gate u_cg (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    low_coarse_q <= low_coarse;
    high_coarse_q <= high_coarse;
    fine_q <= amount[1:0];
  end

  // stage 2, by 0 to 3 granules
  always_comb begin
    case (fine_q)
      2'd1: begin
        low_rotated = {low_coarse_q[223:0], low_coarse_q[255:224]};
        high_rotated = {high_coarse_q[223:0], high_coarse_q[255:224]};
      end
      2'd2: begin
        low_rotated = {low_coarse_q[191:0], low_coarse_q[255:192]};
        high_rotated = {high_coarse_q[191:0], high_coarse_q[255:192]};
      end
      2'd3: begin
        low_rotated = {low_coarse_q[159:0], low_coarse_q[255:160]};
        high_rotated = {high_coarse_q[159:0], high_coarse_q[255:160]};
      end
      default: begin
        low_rotated = low_coarse_q;
        high_rotated = high_coarse_q;
      end
    endcase
  end

endmodule
