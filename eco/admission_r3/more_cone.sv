// the packer's fresh_more term in the polarity of the registers' QN pins
module admission_more_cone #(
  parameter int ENTRIES = 160
) (
  input  logic [1:0] waiting_qn,
  input  logic [2:0] read_qn,
  input  logic       close_early_qn,
  input  logic [1:0] two_qn,
  input  logic       idle_zero_qn,
  input  logic       idle_zero_late_qn,
  input  logic       idle_zero_later_qn,
  input  logic       close_slot,
  input  logic [2:0] reserved_qn,
  input  logic       read_next,
  input  logic       core_reset_qn,
  input  logic [8:0] live_count_qn,
  input  logic [5:0] credits_qn,
  input  logic       flit_valid_qn,
  output logic       more_next
);

  logic [1:0] waiting;
  logic [2:0] read;
  logic [1:0] two;
  logic [1:0] read_count;
  logic [2:0] level;
  logic [2:0] limit;
  logic       on_time;
  logic       egress_advance;
  logic       room;

  assign waiting = ~waiting_qn;
  assign read = ~read_qn;
  assign two = ~two_qn;
  assign read_count = {1'b0, read[1]} + {1'b0, read[2]};

  always_comb begin
    if (read[1]) begin
      level = {1'b0, waiting} + {2'd0, read[2] && !close_early_qn} + {2'd0, two[0]} + {2'd0, close_slot};
      limit = 3'd1 + {2'd0, !idle_zero_late_qn};
    end else begin
      level = {1'b0, waiting} + {2'd0, two[1]} + {2'd0, close_slot};
      limit = {1'b0, !idle_zero_later_qn, 1'b1};
    end
  end

  // reserved_q equals the reads of the last three slots when on time
  assign on_time = ~reserved_qn == {1'b0, read_count};
  assign egress_advance = ~credits_qn != 6'd0 || flit_valid_qn;
  assign room = {1'b0, ~live_count_qn} + {8'd0, read_count} < 10'(ENTRIES);

  assign more_next = core_reset_qn && !idle_zero_qn && !read_next && !read[0] && (read[1] || read[2])
                     && on_time && egress_advance && room && level <= limit;

endmodule
