module rtx_packer #(
  parameter int ENTRIES = 256,
  parameter int SLOT_BITS = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fresh_rd,
  output logic         fresh_ready,
  output logic         fresh_more,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  input  logic         beat_two,
  input  logic [6:0]   beat_len,
  input  logic [15:0]  beat_rsn,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic [255:0] rf_rdata,

  input  logic         rtx_valid,
  output logic         rtx_ready,
  input  logic [511:0] rtx_data,
  input  logic [6:0]   rtx_len,
  input  logic         rtx_two,
  input  logic [SLOT_BITS-1:0] rtx_slot,
  input  logic [2:0]   rtx_rsn_offset,
  input  logic [15:0]  rtx_base_rsn,
  input  logic         rtx_last,
  input  logic [15:0]  rtx_seq,
  input  logic [7:0]   rtx_entry,

  output logic         open_req,
  input  logic         open_grant,
  input  logic [15:0]  open_seq,
  input  logic [7:0]   open_entry,

  output logic         close_valid,
  output logic [7:0]   close_entry,
  output logic [7:0]   close_bitmap,

  output logic         mf_wr_req,
  output logic [7:0]   mf_wr_entry,
  output logic [127:0] mf_wr_data,
  output logic         mf_wr_replay,
  input  logic         mf_wr_gnt,

  input  logic [3:0]   cfg_idle_close,
  input  logic [8:0]   live_count,

  input  logic         egress_advance,
  output logic         pk_flit_valid,
  output logic         pk_flit_last,
  output logic [255:0] pk_flit_data,
  output logic [2:0]   pk_flit_starts
);

  localparam int RECORD_BITS = SLOT_BITS + 4;
  localparam bit REPLAY_IN_WORD = 16 + 8 * RECORD_BITS < 128;
  localparam int REPLAY_BIT = REPLAY_IN_WORD ? 16 + 8 * RECORD_BITS : 127;

  typedef struct packed {
    logic       emit_first;
    logic       emit_first_last;
    logic       emit_second;
    logic       emit_second_last;
    logic       emit_third;
    logic [1:0] open_select;
    logic [2:0] fill;
    logic       age;
    logic [1:0] pushed;
  } plan_t;

  localparam logic [1:0] KEEP = 2'd0;
  localparam logic [1:0] SECOND = 2'd1;
  localparam logic [1:0] THIRD = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  function automatic logic [511:0] granule_mask(input logic [4:0] granules);
    for (int g = 0; g < 16; g++) begin
      granule_mask[32 * g +: 32] = {32{5'(g) < granules}};
    end
  endfunction

  function automatic plan_t plan_record(
    input logic [2:0] fill,
    input logic       age,
    input logic       opening,
    input logic [4:0] granules,
    input logic       closing
  );
    logic [4:0] position;
    logic [4:0] ends;
    plan_record = '0;
    position = opening ? 5'd2 : {2'd0, fill};
    ends = position + granules;
    plan_record.fill = ends[2:0];
    if (closing) begin
      plan_record.emit_first = 1'b1;
      plan_record.emit_first_last = ends < 5'd8;
      plan_record.emit_second = ends >= 5'd8;
      plan_record.emit_second_last = ends < 5'd16;
      plan_record.emit_third = ends >= 5'd16;
      plan_record.open_select = CLEAR;
      plan_record.fill = 3'd0;
    end else if (ends >= 5'd16) begin
      plan_record.emit_first = 1'b1;
      plan_record.emit_second = 1'b1;
      plan_record.open_select = THIRD;
    end else if (ends >= 5'd8) begin
      plan_record.emit_first = 1'b1;
      plan_record.open_select = SECOND;
    end else if (!opening && fill != 3'd0 && age) begin
      plan_record.emit_first = 1'b1;
      plan_record.open_select = CLEAR;
      plan_record.fill = 3'd0;
    end else begin
      plan_record.open_select = KEEP;
      plan_record.age = !opening && fill != 3'd0;
    end
    plan_record.pushed = {1'b0, plan_record.emit_first} + {1'b0, plan_record.emit_second}
                       + {1'b0, plan_record.emit_third};
  endfunction

  // fresh source
  logic [4:0]   beat_granules;
  logic         fresh_load;
  logic         fresh_pop;
  logic         fresh_valid;
  logic [511:0] fresh_data;
  logic [4:0]   fresh_granules;
  logic         fresh_two;
  logic [15:0]  fresh_rsn;
  logic [SLOT_BITS-1:0] fresh_slot;
  logic [2:0]   reserved_q;
  logic [2:0]   reserved_next;

  assign beat_granules = 5'((beat_len + 7'd3) >> 2);
  assign fresh_load = beat_valid && beat_first;

  rtx_fresh_queue #(.SLOT_BITS(SLOT_BITS)) u_fresh (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          (fresh_load),
    .load_data     ({rf_rdata, beat_data} & granule_mask(beat_granules)),
    .load_granules (beat_granules),
    .load_two      (beat_two),
    .load_rsn      (beat_rsn),
    .load_slot     (beat_slot),
    .pop           (fresh_pop),
    .head_valid    (fresh_valid),
    .head_data     (fresh_data),
    .head_granules (fresh_granules),
    .head_two      (fresh_two),
    .head_rsn      (fresh_rsn),
    .head_slot     (fresh_slot)
  );

  // a place is counted from the read, and fresh_ready gates the read in its own cycle
  logic admit;

  assign reserved_next = reserved_q + {2'd0, fresh_rd} - {2'd0, fresh_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 3'd0;
      fresh_ready <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      fresh_ready <= reserved_next != 3'd4 && admit;
    end
  end

  // retransmit record register
  logic         retx_full_q;
  logic         retx_take;
  logic         retx_load;
  logic [511:0] retx_data_q;
  logic [4:0]   retx_granules_q;
  logic         retx_two_q;
  logic [SLOT_BITS-1:0] retx_slot_q;
  logic [2:0]   retx_offset_q;
  logic [15:0]  retx_base_q;
  logic         retx_last_q;
  logic [15:0]  retx_seq_q;
  logic [7:0]   retx_entry_q;
  logic [4:0]   retx_granules;
  logic         retx_gclk;

  assign rtx_ready = !retx_full_q;
  assign retx_load = rtx_valid && !retx_full_q;
  assign retx_granules = 5'((rtx_len + 7'd3) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      retx_full_q <= 1'b0;
    end else if (retx_load) begin
      retx_full_q <= 1'b1;
    end else if (retx_take) begin
      retx_full_q <= 1'b0;
    end
  end

  rtx_clock_gate u_cg_retx (
    .clk     (clk),
    .enable  (retx_load),
    .scan_en (scan_en),
    .gclk    (retx_gclk)
  );

  always_ff @(posedge retx_gclk) begin
    retx_data_q <= rtx_data & granule_mask(retx_granules);
    retx_granules_q <= retx_granules;
    retx_two_q <= rtx_two;
    retx_slot_q <= rtx_slot;
    retx_offset_q <= rtx_rsn_offset;
    retx_base_q <= rtx_base_rsn;
    retx_last_q <= rtx_last;
    retx_seq_q <= rtx_seq;
    retx_entry_q <= rtx_entry;
  end

  // packet and flit state, as seen by the next merge
  logic         packet_open_q;
  logic         packet_replay_q;
  logic [2:0]   packet_count_q;
  logic [7:0]   packet_entry_q;
  logic [2:0]   fill_q;
  logic         age_q;
  logic [1:0]   waiting_q;
  logic [3:0]   idle_q;
  logic [127:0] manifest_q;

  // The idle close uses the setting four cycles late, so that the read admission below knows
  // the setting for every take that it counts.
  logic [3:0]   idle_close_q [4];

  always_ff @(posedge clk) begin
    idle_close_q[0] <= cfg_idle_close;
    for (int i = 1; i < 4; i++) begin
      idle_close_q[i] <= idle_close_q[i - 1];
    end
  end

  // one-cycle loop: source choice and fill
  logic         last_slot;
  logic         retx_closing;
  plan_t        retx_plan;
  plan_t        fresh_plan;
  logic         retx_fits;
  logic         fresh_fits;
  logic         fresh_side;
  logic         take_retx;
  logic         take_fresh;
  logic         take_record;
  logic         close_source;
  logic         idle_due;
  logic         close_idle;
  logic         close_only;
  logic         opening;
  logic         closing;
  plan_t        plan;
  logic         flush_idle;
  logic [1:0]   waiting_next;
  logic [2:0]   position;

  assign last_slot = packet_open_q && packet_count_q == 3'd7;
  assign retx_closing = retx_last_q || last_slot;
  assign retx_plan = plan_record(fill_q, age_q, !packet_open_q, retx_granules_q, retx_closing);
  assign fresh_plan = plan_record(fill_q, age_q, !packet_open_q, fresh_granules, last_slot);
  assign retx_fits = {1'b0, waiting_q} + {1'b0, retx_plan.pushed} <= 3'd3;
  assign fresh_fits = {1'b0, waiting_q} + {1'b0, fresh_plan.pushed} <= 3'd3;

  // a replay packet takes only its own records, a fresh packet closes when a replay is ready
  assign fresh_side = !retx_full_q && !(packet_open_q && packet_replay_q);
  assign take_retx = retx_full_q && (!packet_open_q || packet_replay_q) && retx_fits;
  assign open_req = egress_advance && fresh_side && fresh_valid && fresh_fits && !packet_open_q;
  assign take_fresh = fresh_side && fresh_valid && fresh_fits && (packet_open_q || open_grant);
  assign take_record = take_retx || take_fresh;
  assign close_source = retx_full_q && packet_open_q && !packet_replay_q;
  // The count stops at 15, so a setting lowered below it while a packet waits must still close it.
  assign idle_due = idle_q >= idle_close_q[3];
  assign close_idle = fresh_side && packet_open_q && !fresh_valid && idle_due;
  assign close_only = close_source || close_idle;
  assign opening = take_record && !packet_open_q;
  assign closing = take_retx ? retx_closing : last_slot;
  assign flush_idle = fill_q != 3'd0 && age_q;

  always_comb begin
    plan = '0;
    if (take_retx) begin
      plan = retx_plan;
    end else if (take_fresh) begin
      plan = fresh_plan;
    end else if (close_only) begin
      plan.emit_first = 1'b1;
      plan.emit_first_last = 1'b1;
      plan.open_select = CLEAR;
      plan.pushed = 2'd1;
    end else if (flush_idle) begin
      plan.emit_first = 1'b1;
      plan.open_select = CLEAR;
      plan.pushed = 2'd1;
    end else begin
      plan.open_select = KEEP;
      plan.fill = fill_q;
      plan.age = fill_q != 3'd0;
    end
  end

  assign waiting_next = waiting_q + plan.pushed - {1'b0, waiting_q != 2'd0 || plan.pushed != 2'd0};
  assign position = packet_open_q ? fill_q : 3'd2;
  assign fresh_pop = egress_advance && take_fresh;
  assign retx_take = egress_advance && take_retx;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open_q <= 1'b0;
      packet_replay_q <= 1'b0;
      packet_count_q <= 3'd0;
      fill_q <= 3'd0;
      age_q <= 1'b0;
      waiting_q <= 2'd0;
      idle_q <= 4'd0;
    end else if (egress_advance) begin
      fill_q <= plan.fill;
      age_q <= plan.age;
      waiting_q <= waiting_next;
      if (take_record) begin
        packet_open_q <= !closing;
        packet_count_q <= opening ? 3'd1 : packet_count_q + 3'd1;
        if (opening) begin
          packet_replay_q <= take_retx;
        end
      end else if (close_only) begin
        packet_open_q <= 1'b0;
      end
      if (take_record || close_only || !packet_open_q) begin
        idle_q <= 4'd0;
      end else if (fresh_side && !fresh_valid && idle_q != 4'hf) begin
        idle_q <= idle_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_advance && opening) begin
      packet_entry_q <= take_retx ? retx_entry_q : open_entry;
    end
  end

  // read admission
  // A fresh record meets its latency bound only if it is taken three cycles after its read. The
  // flits waiting now are carried over the takes of the last four read slots, each counted with the
  // most flits it can push, and a read is admitted only if the flit queue then has room for it.
  logic       idle_zero_q;
  logic [2:0] idle_zero_stage_q;
  logic [2:0] read_q;
  logic [2:0] close_q;
  logic [1:0] two_q;
  logic       two_now;
  logic [2:0] ahead;
  logic       close_slot;
  logic [3:0] level_early;
  logic [3:0] level_read;
  logic [3:0] level_pair;
  logic       fits_read;
  logic       fits_pair_two;
  logic       fits_pair_one;
  logic       fits_idle;
  logic [2:0] read_count;
  logic       on_time;
  logic [9:0] live_needed;
  logic       room_idle;
  logic       room_read;

  always_ff @(posedge clk) begin
    idle_zero_stage_q <= {idle_zero_stage_q[1:0], cfg_idle_close == 4'd0};
    idle_zero_q <= cfg_idle_close == 4'd0 || |idle_zero_stage_q;
  end

  // slot history, newest in bit 0
  assign two_now = rf_rdata[7:0] > 8'd32;
  assign ahead = (packet_open_q ? packet_count_q : 3'd0) + reserved_q;
  assign close_slot = ahead == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 3'd0;
    end else begin
      read_q <= {read_q[1:0], fresh_rd};
    end
    close_q <= {close_q[1:0], close_slot};
    two_q <= {two_q[0], two_now};
  end

  // An empty slot may flush or close and so drains nothing. Right after a record it drains one,
  // because a one-beat record that leaves a flit to flush pushed none itself and a two-beat record
  // leaves nothing to flush, unless an idle close of 0 closes the packet there.
  function automatic logic [3:0] pair(input logic [3:0] level, input logic close, input logic two,
                                      input logic zero);
    logic [3:0] sum;
    sum = level + {3'd0, close} + {3'd0, zero};
    if (!two && sum != 4'd0) begin
      sum = sum - 4'd1;
    end
    return sum;
  endfunction

  // slots c-3 and c-2, and slot c-1 when it is empty
  always_comb begin
    level_early = {2'd0, waiting_q};
    if (read_q[2] && read_q[1]) begin
      level_early = level_early + {3'd0, close_q[2]};
      if (!read_q[0]) begin
        level_early = pair(level_early, close_q[1], two_q[0], idle_zero_q);
      end else begin
        level_early = level_early + {3'd0, close_q[1]};
      end
    end else if (read_q[2]) begin
      level_early = pair(level_early, close_q[2], two_q[1], idle_zero_q);
    end else if (read_q[1] && !read_q[0]) begin
      level_early = pair(level_early, close_q[1], two_q[0], idle_zero_q);
    end else if (read_q[1]) begin
      level_early = level_early + {3'd0, close_q[1]};
    end
  end

  // The length byte of the record in slot c-1 is at the regfile output now. The next record counts
  // as a two-beat record, and one in slot c as a one-beat record, since no read follows a two-beat one.
  assign level_read = level_early + {3'd0, read_q[0] && close_q[0]} + {3'd0, close_slot};
  assign level_pair = level_early + {3'd0, close_q[0]} + {3'd0, idle_zero_q};
  assign fits_read = {1'b0, level_read} + {4'd0, ahead == 3'd6} <= 5'd1;
  assign fits_pair_two = {1'b0, level_pair} + {4'd0, close_slot} <= 5'd1;
  assign fits_pair_one = {1'b0, level_pair} + {4'd0, close_slot} <= 5'd2;
  assign fits_idle = read_q[0] ? (two_now ? fits_pair_two : fits_pair_one)
                               : {1'b0, level_early} + {4'd0, close_slot} <= 5'd1;

  // every record read is on time, the pipeline moves, and each record may need an entry
  assign read_count = {2'd0, read_q[0]} + {2'd0, read_q[1]} + {2'd0, read_q[2]};
  assign on_time = reserved_q == read_count;
  assign live_needed = {1'b0, live_count} + {7'd0, reserved_q};
  assign room_idle = live_needed < 10'(ENTRIES);
  assign room_read = live_needed < 10'(ENTRIES - 1);
  assign admit = on_time && egress_advance
                 && (fresh_rd ? room_read && fits_read : room_idle && fits_idle);

  // A second count admits reads that the bound above holds for nothing. It knows when the packet is
  // closed: before the first record if no packet is open or an idle close ends it now, and after a
  // pair whose empty slot meets an idle close of 0. An empty slot of a closed packet drains a flit, and
  // a pair's close is counted once. The count has its own register, so that it stays off the path
  // from waiting_q into fresh_ready, and is made for both values of fresh_rd, which settles late.
  logic fits_more_idle;
  logic fits_more_read;
  logic admit_more;

  rtx_read_recount u_recount_idle (
    .waiting     (waiting_q),
    .slot_read   ({1'b0, read_q[0], read_q[1], read_q[2]}),
    .slot_close  ({close_slot, close_q[0], close_q[1], close_q[2]}),
    .slot_two    ({two_now, two_q[0], two_q[1]}),
    .pair_zero   ({idle_zero_stage_q[1], idle_zero_stage_q[2]}),
    .idle_zero   (idle_zero_q),
    .packet_open (packet_open_q),
    .close_now   (idle_due),
    .close_new   (close_slot),
    .fits        (fits_more_idle)
  );

  rtx_read_recount u_recount_read (
    .waiting     (waiting_q),
    .slot_read   ({1'b1, read_q[0], read_q[1], read_q[2]}),
    .slot_close  ({close_slot, close_q[0], close_q[1], close_q[2]}),
    .slot_two    ({two_now, two_q[0], two_q[1]}),
    .pair_zero   ({idle_zero_stage_q[1], idle_zero_stage_q[2]}),
    .idle_zero   (idle_zero_q),
    .packet_open (packet_open_q),
    .close_now   (idle_due),
    .close_new   (ahead == 3'd6),
    .fits        (fits_more_read)
  );

  // Entries of the second count: a read right after a one-beat record that cannot close joins its packet,
  // since no empty take lies between them, so only the reads that may open a packet need an entry.
  logic       open_now;
  logic [2:0] open_q;
  logic [9:0] opens_live;
  logic       room_more_idle;
  logic       room_more_read;

  assign open_now = !(read_q[0] && !close_q[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 3'd0;
    end else begin
      open_q <= {open_q[1:0], fresh_rd && open_now};
    end
  end

  assign opens_live = {1'b0, live_count} + {9'd0, open_q[0]} + {9'd0, open_q[1]} + {9'd0, open_q[2]};
  assign room_more_idle = opens_live < 10'(ENTRIES);
  assign room_more_read = opens_live + {9'd0, open_now} + {9'd0, close_slot} <= 10'(ENTRIES);

  // a read after three reads has no place left
  assign admit_more = on_time && egress_advance
                      && (fresh_rd ? room_more_read && reserved_q != 3'd3 && fits_more_read : room_more_idle && fits_more_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_more <= 1'b0;
    end else begin
      fresh_more <= admit_more;
    end
  end

  // rotator and merge
  logic [511:0] record_data;
  logic [255:0] low_rotated;
  logic [255:0] high_rotated;
  logic         merge_record_q;
  logic [2:0]   merge_position_q;
  logic         merge_header_valid_q;
  logic [31:0]  merge_header_q;
  logic         merge_fresh_q;
  logic [6:0]   merge_emit_q;
  logic [31:0]  header;

  assign record_data = take_retx ? retx_data_q : fresh_data;
  assign header = take_retx ? {7'd0, 1'b1, retx_entry_q, retx_seq_q} : {7'd0, 1'b0, open_entry, open_seq};

  rtx_rotator u_rotator (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (egress_advance && take_record),
    .record       (record_data),
    .amount       (position),
    .low_rotated  (low_rotated),
    .high_rotated (high_rotated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_record_q <= 1'b0;
      merge_header_valid_q <= 1'b0;
      merge_fresh_q <= 1'b0;
      merge_emit_q <= '0;
    end else if (egress_advance) begin
      merge_record_q <= take_record;
      merge_header_valid_q <= opening;
      merge_fresh_q <= take_fresh;
      merge_emit_q <= {plan.emit_first, plan.emit_first_last, plan.emit_second, plan.emit_second_last,
                       plan.emit_third, plan.open_select};
    end
    if (egress_advance && take_record) begin
      merge_position_q <= position;
    end
    if (egress_advance && opening) begin
      merge_header_q <= header;
    end
  end

  rtx_flit_accum u_accum (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (egress_advance),
    .low_rotated      (low_rotated),
    .high_rotated     (high_rotated),
    .record_valid     (merge_record_q),
    .position         (merge_position_q),
    .header_valid     (merge_header_valid_q),
    .header           (merge_header_q),
    .fresh_start      (merge_fresh_q),
    .emit_first       (merge_emit_q[6]),
    .emit_first_last  (merge_emit_q[5]),
    .emit_second      (merge_emit_q[4]),
    .emit_second_last (merge_emit_q[3]),
    .emit_third       (merge_emit_q[2]),
    .open_select      (merge_emit_q[1:0]),
    .flit_valid       (pk_flit_valid),
    .flit_last        (pk_flit_last),
    .flit_data        (pk_flit_data),
    .flit_starts      (pk_flit_starts)
  );

  // manifest word and close
  logic [2:0]   record_index;
  logic [RECORD_BITS-1:0] record_field;
  logic [127:0] manifest_next;
  logic [3:0]   record_total;
  logic         close_now;
  logic         manifest_gclk;

  logic [2:0]   fresh_offset;

  assign record_index = opening ? 3'd0 : packet_count_q;
  assign fresh_offset = opening ? 3'd0 : fresh_rsn[2:0] - manifest_q[2:0];
  assign record_field = take_retx ? {retx_two_q, retx_offset_q, retx_slot_q} : {fresh_two, fresh_offset, fresh_slot};

  always_comb begin
    manifest_next = manifest_q;
    if (opening) begin
      manifest_next = '0;
      if (REPLAY_IN_WORD) begin
        manifest_next[REPLAY_BIT] = take_retx;
      end
      manifest_next[15:0] = take_retx ? retx_base_q : fresh_rsn;
    end
    for (int i = 0; i < 8; i++) begin
      if (record_index == 3'(i)) begin
        manifest_next[16 + RECORD_BITS * i +: RECORD_BITS] = record_field;
      end
    end
  end

  assign close_now = close_only || (take_record && closing);
  assign record_total = take_record ? {1'b0, record_index} + 4'd1 : {1'b0, packet_count_q};

  rtx_clock_gate u_cg_manifest (
    .clk     (clk),
    .enable  (egress_advance && take_record),
    .scan_en (scan_en),
    .gclk    (manifest_gclk)
  );

  always_ff @(posedge manifest_gclk) begin
    manifest_q <= manifest_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= egress_advance && close_now;
    end
    if (egress_advance && close_now) begin
      close_entry <= opening ? (take_retx ? retx_entry_q : open_entry) : packet_entry_q;
      for (int i = 0; i < 8; i++) begin
        close_bitmap[i] <= 4'(i) < record_total;
      end
    end
  end

  assign mf_wr_req = close_valid;
  assign mf_wr_entry = close_entry;
  assign mf_wr_data = manifest_q;

  // replay flag
  // A 10-bit first slot fills the whole word, so the flag then leaves it and is held here
  // until the close writes it beside the word.
  if (REPLAY_IN_WORD) begin : g_replay_word
    assign mf_wr_replay = manifest_q[REPLAY_BIT];
  end else begin : g_replay_flag
    logic replay_q;

    always_ff @(posedge manifest_gclk) begin
      if (opening) begin
        replay_q <= take_retx;
      end
    end

    assign mf_wr_replay = replay_q;
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) mf_wr_req |-> mf_wr_gnt)
    else $error("manifest write not granted");
  assert property (@(posedge clk) disable iff (rst) open_grant |-> open_req)
    else $error("open grant without request");

endmodule
