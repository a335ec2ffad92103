module rtx_crc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_starts,

  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [2:0]   out_starts
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // reflected crc-32, flit_data bit 0 first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 256; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ POLY;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  logic [31:0]  crc_q;
  logic [255:0] covered;
  logic [31:0]  crc_next;
  logic         gclk;

  assign covered = in_last ? {32'd0, in_data[223:0]} : in_data;
  assign crc_next = crc_step(crc_q, covered);

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= 32'hFFFFFFFF;
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
      if (in_valid) begin
        crc_q <= in_last ? 32'hFFFFFFFF : crc_next;
      end
    end
  end

  rtx_clock_gate u_cg (
    .clk     (clk),
    .enable  (advance && in_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    out_data <= in_last ? {~crc_next, in_data[223:0]} : in_data;
    out_last <= in_last;
    out_starts <= in_starts;
  end

endmodule
