module rtx_manifest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         mf_wr_req,
  input  logic [7:0]   mf_wr_entry,
  input  logic [127:0] mf_wr_data,
  output logic         mf_wr_gnt,

  input  logic         mf_rx_req,
  input  logic [7:0]   mf_rx_entry,
  output logic         mf_rx_gnt,

  input  logic         mf_cp_req,
  input  logic [7:0]   mf_cp_entry,
  output logic         mf_cp_gnt,

  output logic         mf_rd_valid,
  output logic         mf_rd_user,
  output logic [127:0] mf_rd_data
);

  // fixed priority: packer write, retransmit read, completion read
  assign mf_wr_gnt = mf_wr_req;
  assign mf_rx_gnt = mf_rx_req && !mf_wr_req;
  assign mf_cp_gnt = mf_cp_req && !mf_wr_req && !mf_rx_req;

  logic       enable;
  logic [7:0] address;

  assign enable = mf_wr_req || mf_rx_req || mf_cp_req;

  always_comb begin
    if (mf_wr_req) begin
      address = mf_wr_entry;
    end else if (mf_rx_req) begin
      address = mf_rx_entry;
    end else begin
      address = mf_cp_entry;
    end
  end

  logic [63:0] read_lo;
  logic [63:0] read_hi;

  rtx_sram_256x64 u_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable),
    .we      (mf_wr_req),
    .addr    (address),
    .wdata   (mf_wr_data[63:0]),
    .rdata   (read_lo)
  );

  rtx_sram_256x64 u_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable),
    .we      (mf_wr_req),
    .addr    (address),
    .wdata   (mf_wr_data[127:64]),
    .rdata   (read_hi)
  );

  // read data registered one cycle after the macro
  logic macro_valid_q;
  logic macro_user_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid_q <= 1'b0;
      mf_rd_valid <= 1'b0;
    end else begin
      macro_valid_q <= mf_rx_gnt || mf_cp_gnt;
      mf_rd_valid <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_user_q <= mf_cp_gnt;
    mf_rd_user <= macro_user_q;
    if (macro_valid_q) begin
      mf_rd_data <= {read_hi, read_lo};
    end
  end

  assert property (@(posedge clk) disable iff (rst) $onehot0({mf_wr_gnt, mf_rx_gnt, mf_cp_gnt}));

endmodule
