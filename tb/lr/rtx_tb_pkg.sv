`timescale 1ns/1ps

package rtx_tb_pkg;

  // block constants of the long-reach derivative
  localparam int ENTRIES = 256;
  localparam int MIN_ENTRIES = ENTRIES;
  localparam int MAX_ENTRIES = ENTRIES;
  localparam int STORE_SLOTS = 1024;
  localparam int INGRESS_BEATS = 64;
  localparam int SCAN_CHAINS = 22;
  localparam int FLIT_CREDITS = 32;
  localparam int QUIET_CYCLES = 2048;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int HIF_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CPL_QUEUE_PLACES = 16;
  localparam int CPL_FIFO_DEPTH = 16;
  localparam int TIMEOUT_MAX = 63;
  localparam int TICK_DIV_MIN = 8;
  localparam int MAX_RECORDS = 8;
  localparam logic [5:0] NODE_ID = 6'd0;

  // clock periods in ns
  localparam real HIF_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // fabric round trip of the derivative, and the drain bound that the quiet time covers
  localparam real ROUND_TRIP_NS = 1200.0;
  localparam real DRAIN_BOUND_NS = 2048.0;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_NEXT_RSN = 8'h03;
  localparam logic [7:0] REG_IDLE_CLOSE = 8'h04;
  localparam logic [7:0] REG_TIMEOUT = 8'h05;
  localparam logic [7:0] REG_TICK_DIV = 8'h06;
  localparam logic [7:0] REG_ACK_DROPPED = 8'h07;
  localparam logic [7:0] REG_LEN_ERRORS = 8'h08;
  localparam logic [7:0] REG_PACKETS = 8'h09;
  localparam logic [7:0] REG_REPLAYS = 8'h0A;
  localparam logic [7:0] REG_TIMEOUTS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5254_5884;

  localparam int STATUS_PAUSED = 0;
  localparam int STATUS_QUIET = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_HIF_RESET = 3;
  localparam int STATUS_REPLAY = 16;

  // record states in the scoreboard
  localparam int REC_QUEUED = 0;
  localparam int REC_SENT = 1;
  localparam int REC_DONE = 2;
  localparam int REC_VOID = 3;
  localparam int REC_DROPPED = 4;

  // record lengths offered by the source
  localparam int LENGTH_FIXED = 0;
  localparam int LENGTH_LIST = 1;
  localparam int LENGTH_RANGE = 2;
  localparam int LENGTH_MIX = 3;

  // what a ring request must get
  localparam int RING_SERVE = 0;
  localparam int RING_ERROR_AT_ONCE = 1;
  localparam int RING_EITHER = 2;
  localparam int RING_FORGOTTEN = 3;

  // xorshift32, one step
  function automatic int unsigned random_step(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return (value == 0) ? 32'h2545_f491 : value;
  endfunction

  function automatic int clamp_length(input int length_byte);
    if (length_byte < 8) begin
      return 8;
    end
    if (length_byte > 64) begin
      return 64;
    end
    return length_byte;
  endfunction

  function automatic int record_granules(input int length_byte);
    return (clamp_length(length_byte) + 3) / 4;
  endfunction

  function automatic bit record_two_beats(input int length_byte);
    return clamp_length(length_byte) > 32;
  endfunction

  function automatic logic [511:0] granule_mask(input int granules);
    logic [511:0] mask;
    mask = '0;
    for (int g = 0; g < granules; g++) begin
      mask[32 * g +: 32] = '1;
    end
    return mask;
  endfunction

  // byte 0 length, bytes 4 to 7 the tag, the rest (past the record too) filled from the tag
  function automatic logic [511:0] make_record(input int unsigned tag, input int length_byte);
    logic [511:0] data;
    int unsigned state;
    state = tag * 32'h9e37_79b9 + 32'h7f4a_7c15;
    for (int w = 0; w < 16; w++) begin
      state = random_step(state);
      data[32 * w +: 32] = state;
    end
    data[7:0] = length_byte[7:0];
    data[63:32] = tag;
    return data;
  endfunction

  function automatic int unsigned record_tag(input logic [511:0] data);
    return data[63:32];
  endfunction

  // zlib CRC-32 over the 32 bytes of a flit, without the final inversion
  function automatic logic [31:0] crc_flit(input logic [31:0] crc, input logic [255:0] flit);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 32; b++) begin
      value = value ^ {24'd0, flit[8 * b +: 8]};
      for (int i = 0; i < 8; i++) begin
        value = value[0] ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] ack_word(input int seq, input int mask, input bit nack);
    return {39'd0, nack, mask[7:0], seq[15:0]};
  endfunction

  function automatic logic [47:0] ring_word(input bit response, input bit flag, input logic [5:0] node,
                                            input logic [7:0] address, input logic [31:0] data);
    return {response, flag, node, address, data};
  endfunction

  function automatic int seq_distance(input int from_seq, input int to_seq);
    return (to_seq - from_seq) & 16'hffff;
  endfunction

endpackage
