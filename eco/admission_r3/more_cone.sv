// the packer's fresh_more term in the polarity of the registers' QN pins
module admission_more_cone #(
  parameter int ENTRIES = 160
) (
  input  logic [1:0] waiting_qn,
  input  logic [2:0] read_qn,
  input  logic [2:0] close_qn,
  input  logic [1:0] two_qn,
  input  logic       idle_zero_qn,
  input  logic [2:1] idle_zero_stage_qn,
  input  logic       packet_open_qn,
  input  logic [2:0] packet_count_qn,
  input  logic [3:0] idle_qn,
  input  logic [3:0] idle_close_late_qn,
  input  logic       close_slot,
  input  logic       two_now,
  input  logic [2:0] reserved_qn,
  input  logic       read_next,
  input  logic       core_reset_qn,
  input  logic [8:0] live_count_qn,
  input  logic [5:0] credits_qn,
  input  logic       flit_valid_qn,
  input  logic [2:0] open_qn,
  output logic       more_next,
  output logic [2:0] open_next
);

  logic [2:0] read;
  logic [2:0] close;
  logic [1:0] two;
  logic [2:0] reserved;
  logic [2:0] ahead;
  logic [2:0] read_count;
  logic       fresh_rd;
  logic       fits_idle;
  logic       fits_read;
  logic       on_time;
  logic       egress_advance;
  logic [2:0] opened;
  logic       open_now;
  logic [9:0] opens_live;
  logic       room_idle;
  logic       room_read;

  assign read = ~read_qn;
  assign close = ~close_qn;
  assign two = ~two_qn;
  assign reserved = ~reserved_qn;
  assign fresh_rd = read_next;
  assign ahead = (packet_open_qn ? 3'd0 : ~packet_count_qn) + reserved;
  assign read_count = {2'd0, read[0]} + {2'd0, read[1]} + {2'd0, read[2]};

  rtx_read_recount u_recount_idle (
    .waiting     (~waiting_qn),
    .slot_read   ({1'b0, read[0], read[1], read[2]}),
    .slot_close  ({close_slot, close[0], close[1], close[2]}),
    .slot_two    ({two_now, two[0], two[1]}),
    .pair_zero   (~{idle_zero_stage_qn[1], idle_zero_stage_qn[2]}),
    .idle_zero   (!idle_zero_qn),
    .packet_open (!packet_open_qn),
    .close_now   (idle_qn == idle_close_late_qn),
    .close_new   (close_slot),
    .fits        (fits_idle)
  );

  rtx_read_recount u_recount_read (
    .waiting     (~waiting_qn),
    .slot_read   ({1'b1, read[0], read[1], read[2]}),
    .slot_close  ({close_slot, close[0], close[1], close[2]}),
    .slot_two    ({two_now, two[0], two[1]}),
    .pair_zero   (~{idle_zero_stage_qn[1], idle_zero_stage_qn[2]}),
    .idle_zero   (!idle_zero_qn),
    .packet_open (!packet_open_qn),
    .close_now   (idle_qn == idle_close_late_qn),
    .close_new   (ahead == 3'd6),
    .fits        (fits_read)
  );

  // the read next cycle is read_q[0]'s D, which the core reset clears
  assign on_time = reserved == read_count;
  assign egress_advance = ~credits_qn != 6'd0 || flit_valid_qn;
  assign opened = ~open_qn;
  assign open_now = !(read[0] && !close[0]);
  assign open_next = core_reset_qn ? {opened[1:0], fresh_rd && open_now} : 3'd0;
  assign opens_live = {1'b0, ~live_count_qn} + {9'd0, opened[0]} + {9'd0, opened[1]} + {9'd0, opened[2]};
  assign room_idle = opens_live < 10'(ENTRIES);
  assign room_read = opens_live + {9'd0, open_now} + {9'd0, close_slot} <= 10'(ENTRIES);
  assign more_next = core_reset_qn && on_time && egress_advance
                     && (fresh_rd ? room_read && reserved != 3'd3 && fits_read : room_idle && fits_idle);

endmodule
