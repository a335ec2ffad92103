module rtx_link_reset_hif (
  input  logic clk,
  input  logic rst,
  input  logic core_req,
  input  logic core_ack,
  output logic hif_req,
  output logic run,
  output logic run_next,
  output logic clear,
  output logic peer_reset
);

  typedef enum logic [2:0] {
    LINK_RUN     = 3'd0,
    LINK_HALT    = 3'd1,
    LINK_CLEARED = 3'd2,
    LINK_WAIT    = 3'd3,
    LINK_SETTLE  = 3'd4
  } link_state_t;

  link_state_t state_q;
  link_state_t state_d;
  logic [1:0]  settle_q;
  logic [1:0]  peer_sync;
  logic        core_req_s;
  logic        core_ack_s;

  rtx_sync #(.WIDTH(2)) u_sync_peer (
    .clk (clk),
    .d   ({core_req, core_ack}),
    .q   (peer_sync)
  );

  assign core_req_s = peer_sync[1];
  assign core_ack_s = peer_sync[0];

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      LINK_RUN: begin
        if (rst || core_req_s) begin
          state_d = LINK_HALT;
        end
      end
      LINK_HALT: begin
        if (core_ack_s) begin
          state_d = LINK_CLEARED;
        end
      end
      LINK_CLEARED: begin
        if (!rst && !core_req_s && core_ack_s) begin
          state_d = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (rst) begin
          state_d = LINK_HALT;
        end else if (!core_ack_s) begin
          state_d = LINK_SETTLE;
        end
      end
      LINK_SETTLE: begin
        if (rst || core_req_s || core_ack_s) begin
          state_d = LINK_HALT;
        end else if (settle_q == 2'd3) begin
          state_d = LINK_RUN;
        end
      end
      default: begin
        state_d = LINK_HALT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state_q <= state_d;
  end

  // settle time for the pointer synchronizers
  always_ff @(posedge clk) begin
    if (state_q != LINK_SETTLE) begin
      settle_q <= 2'd0;
    end else begin
      settle_q <= settle_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    hif_req <= (state_d == LINK_HALT) || (state_d == LINK_CLEARED);
  end

  // a core reset seen since the link left the run state
  always_ff @(posedge clk) begin
    if (state_d == LINK_RUN) begin
      peer_reset <= 1'b0;
    end else if (core_req_s) begin
      peer_reset <= 1'b1;
    end
  end

  assign run      = (state_q == LINK_RUN);
  assign run_next = (state_d == LINK_RUN);
  assign clear    = (state_q == LINK_CLEARED);

endmodule
