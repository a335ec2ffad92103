module rtx_read_recount (
  input  logic [1:0] waiting,
  input  logic [3:0] slot_read,
  input  logic [3:0] slot_close,
  input  logic [2:0] slot_two,
  input  logic [2:1] pair_zero,
  input  logic       idle_zero,
  input  logic       packet_open,
  input  logic       close_now,
  input  logic       close_new,
  output logic       fits
);

  function automatic logic [3:0] drain(input logic [3:0] level);
    return (level == 4'd0) ? 4'd0 : level - 4'd1;
  endfunction

  logic [3:0] level;
  logic       closed;
  logic       skip;

  // oldest slot in bit 0, the take of cycle c
  always_comb begin
    level = {2'd0, waiting};
    closed = 1'b0;
    skip = 1'b0;
    if (!slot_read[0]) begin
      if (!packet_open) begin
        closed = 1'b1;
        level = drain(level);
      end else if (close_now) begin
        closed = 1'b1;
      end
      skip = 1'b1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (skip) begin
        skip = 1'b0;
      end else if (slot_read[slot] && (slot == 3 || slot_read[slot + 1])) begin
        level = level + {3'd0, slot_close[slot]};
        closed = 1'b0;
      end else if (slot_read[slot]) begin
        level = level + {3'd0, slot_close[slot] || idle_zero};
        if (!slot_two[slot]) begin
          level = drain(level);
        end
        closed = slot < 2 && pair_zero[slot + 1];
        skip = 1'b1;
      end else if (closed) begin
        level = drain(level);
      end
    end
  end

  assign fits = {1'b0, level} + {4'd0, close_new} <= 5'd1;

endmodule
