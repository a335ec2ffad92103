module rtx_ring_node #(
  parameter logic [5:0] NODE_ID = 6'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [15:0] csr_wdata,
  input  logic        csr_ack,
  input  logic        csr_err,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ready
);

  typedef enum logic [1:0] {
    NODE_IDLE = 2'd0,
    NODE_REQ  = 2'd1,
    NODE_DROP = 2'd2
  } node_state_t;

  // port register
  logic        in_valid_q;
  logic [47:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // core side status
  logic [1:0] core_sync;
  logic       ack_s;
  logic       ready_s;

  rtx_sync #(.WIDTH(2)) u_sync_core (
    .clk (clk),
    .d   ({csr_ack, csr_ready}),
    .q   (core_sync)
  );

  assign ack_s   = core_sync[1];
  assign ready_s = core_sync[0];

  // word decode
  logic own_request;
  logic can_take;
  logic take;

  node_state_t state_q;
  logic        response_pending_q;
  logic [47:0] response_q;

  assign own_request = in_valid_q && !in_data_q[47] && (in_data_q[45:40] == NODE_ID);
  assign can_take    = (state_q == NODE_IDLE) && !response_pending_q && !ack_s && ready_s;
  assign take        = own_request && can_take;

  // request handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= NODE_IDLE;
      csr_req <= 1'b0;
    end else begin
      case (state_q)
        NODE_IDLE: begin
          if (take) begin
            state_q <= NODE_REQ;
            csr_req <= 1'b1;
          end
        end
        NODE_REQ: begin
          if (ack_s || !ready_s) begin
            state_q <= NODE_DROP;
            csr_req <= 1'b0;
          end
        end
        NODE_DROP: begin
          if (!ack_s) begin
            state_q <= NODE_IDLE;
          end
        end
        default: begin
          state_q <= NODE_IDLE;
          csr_req <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      csr_write <= in_data_q[46];
      csr_addr <= in_data_q[39:32];
      csr_wdata <= in_data_q[15:0];
    end
  end

  // response, held until an empty slot passes
  logic response_sent;
  logic response_load;

  assign response_load = (state_q == NODE_REQ) && (ack_s || !ready_s);
  assign response_sent = !in_valid_q && response_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending_q <= 1'b0;
    end else if (response_load) begin
      response_pending_q <= 1'b1;
    end else if (response_sent) begin
      response_pending_q <= 1'b0;
    end
  end

  // a core that went into reset during the access gets an error answer
  always_ff @(posedge clk) begin
    if (response_load) begin
      if (ack_s) begin
        response_q <= {1'b1, csr_err, NODE_ID, csr_addr, csr_rdata};
      end else begin
        response_q <= {1'b1, 1'b1, NODE_ID, csr_addr, 32'd0};
      end
    end
  end

  // output slot
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end else if (take) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end else if (own_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {1'b1, 1'b1, NODE_ID, in_data_q[39:32], 32'd0};
    end else if (in_valid_q) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data_q;
    end else if (response_pending_q) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_q;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end
  end

endmodule
