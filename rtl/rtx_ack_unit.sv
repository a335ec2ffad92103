module rtx_ack_unit #(
  parameter int ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_quiet,

  input  logic        ack_valid,
  input  logic [63:0] ack_data,
  output logic        ack_ready,

  input  logic [15:0] tail_seq,
  input  logic [7:0]  tail_entry,
  input  logic [8:0]  live_count,
  input  logic        tail_advance,

  output logic        ack_apply,
  output logic [7:0]  ack_entry,
  output logic [7:0]  ack_mask,
  output logic        ack_nack,
  input  logic        ack_done,
  input  logic [7:0]  ack_cleared,
  input  logic        ack_marked,

  output logic        req_push,
  output logic [7:0]  req_entry,
  output logic [7:0]  req_mask,
  input  logic        req_pop,

  output logic        cnt_ack_dropped
);

  localparam int PLACES = 16;
  localparam logic [8:0] SPAN = 9'(ENTRIES);

  // port register
  logic        port_valid_q;
  logic [24:0] port_data_q;
  logic        ready_seen_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      port_valid_q <= ack_valid;
      ready_seen_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= ack_data[24:0];
  end

  assign ack_ready = ready_q;

  // window check against the live window
  logic        take;
  logic        keep;
  logic [15:0] offset;
  logic        in_window;

  assign take = port_valid_q && ready_seen_q;
  assign keep = take && !core_quiet;
  assign offset = port_data_q[15:0] - tail_seq;
  assign in_window = offset[15:8] == 8'd0 && {1'b0, offset[7:0]} < live_count;

  // the tail may pass the target before the entry is known
  logic       w_valid_q;
  logic       w_in_q;
  logic [7:0] w_offset_q;
  logic [7:0] w_base_q;
  logic [7:0] w_mask_q;
  logic       w_nack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= keep;
    end
  end

  always_ff @(posedge clk) begin
    w_in_q <= in_window && !(tail_advance && offset[7:0] == 8'd0);
    w_offset_q <= offset[7:0];
    w_base_q <= tail_entry;
    w_mask_q <= port_data_q[23:16];
    w_nack_q <= port_data_q[24];
  end

  // entry of the sequence number
  logic [8:0] entry_sum;
  logic [7:0] entry_wrap;
  logic [7:0] entry;

  assign entry_sum = {1'b0, w_offset_q} + {1'b0, w_base_q};
  assign entry_wrap = entry_sum[7:0] - SPAN[7:0];
  assign entry = entry_sum >= SPAN ? entry_wrap : entry_sum[7:0];

  logic       e_valid_q;
  logic       e_in_q;
  logic [7:0] e_entry_q;
  logic [7:0] e_mask_q;
  logic       e_nack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid_q <= 1'b0;
    end else begin
      e_valid_q <= w_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e_in_q <= w_in_q;
    e_entry_q <= entry;
    e_mask_q <= w_mask_q;
    e_nack_q <= w_nack_q;
  end

  assign ack_apply = e_valid_q && e_in_q;
  assign ack_entry = e_entry_q;
  assign ack_mask = e_mask_q;
  assign ack_nack = e_nack_q;

  // follow the ack through the table cycle
  logic       s_valid_q;
  logic       s_in_q;
  logic [7:0] s_entry_q;
  logic       r_valid_q;
  logic       r_in_q;
  logic [7:0] r_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      s_valid_q <= e_valid_q;
      r_valid_q <= s_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s_in_q <= e_in_q;
    s_entry_q <= e_entry_q;
    r_in_q <= s_in_q;
    r_entry_q <= s_entry_q;
  end

  // result: completion request, or release of the place
  logic release_place;
  logic dropped;

  assign req_push = r_valid_q && r_in_q && ack_cleared != 8'd0;
  assign req_entry = r_entry_q;
  assign req_mask = ack_cleared;
  assign release_place = r_valid_q && !req_push;
  assign dropped = release_place && !(r_in_q && ack_marked);

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_ack_dropped <= 1'b0;
    end else begin
      cnt_ack_dropped <= dropped;
    end
  end

  // places in the completion request queue, taken at acceptance
  logic [4:0] used_q;
  logic [4:0] used_next;

  assign used_next = used_q + 5'(keep) - 5'(release_place) - 5'(req_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
      ready_q <= 1'b0;
    end else begin
      used_q <= used_next;
      ready_q <= used_next <= 5'(PLACES - 2);
    end
  end

  assert property (@(posedge clk) disable iff (rst) used_q <= 5'(PLACES));
  assert property (@(posedge clk) disable iff (rst) r_valid_q && r_in_q |-> ack_done);
  assert property (@(posedge clk) disable iff (rst) ack_done |-> r_valid_q && r_in_q);

endmodule
