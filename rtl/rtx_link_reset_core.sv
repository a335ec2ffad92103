module rtx_link_reset_core (
  input  logic clk,
  input  logic rst,
  input  logic hif_req,
  input  logic stopped,
  output logic core_req,
  output logic core_ack,
  output logic run,
  output logic run_next,
  output logic clear,
  output logic hif_reset_seen
);

  typedef enum logic [1:0] {
    LINK_RUN    = 2'd0,
    LINK_HALT   = 2'd1,
    LINK_ACKED  = 2'd2,
    LINK_SETTLE = 2'd3
  } link_state_t;

  link_state_t state_q;
  link_state_t state_d;
  logic [1:0]  settle_q;
  logic        hif_req_s;

  rtx_sync #(.WIDTH(1)) u_sync_hif_req (
    .clk (clk),
    .d   (hif_req),
    .q   (hif_req_s)
  );

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      LINK_RUN: begin
        if (rst || hif_req_s) begin
          state_d = LINK_HALT;
        end
      end
      LINK_HALT: begin
        if (hif_req_s && stopped) begin
          state_d = LINK_ACKED;
        end
      end
      LINK_ACKED: begin
        if (!hif_req_s) begin
          state_d = LINK_SETTLE;
        end
      end
      LINK_SETTLE: begin
        if (rst || hif_req_s) begin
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

  // request held from the core reset until the hif side has answered it
  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b1;
    end else if (state_q == LINK_ACKED) begin
      core_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_ack <= (state_d == LINK_ACKED);
  end

  always_ff @(posedge clk) begin
    hif_reset_seen <= ((state_q == LINK_RUN) || (state_q == LINK_SETTLE)) && hif_req_s && !core_req && !rst;
  end

  assign run      = (state_q == LINK_RUN);
  assign run_next = (state_d == LINK_RUN);
  assign clear    = (state_q == LINK_ACKED);

endmodule
