`timescale 1ns/1ps

module rtx_tb_source (
  input  logic         clk,
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [255:0] rec_data
);
  import rtx_tb_pkg::*;

  int unsigned random_state = 32'h1234_5678;

  // random numbers from this module's own state
  function automatic int unsigned roll(input int unsigned limit);
    random_state = random_step(random_state);
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  function automatic bit chance(input int permille);
    return roll(1000) < permille;
  endfunction

  // traffic settings
  bit enable = 0;
  int length_mode = LENGTH_FIXED;
  int fixed_length = 32;
  int length_list [$];
  int list_position = 0;
  int gap_permille = 0;
  int beat_gap_permille = 0;
  int min_gap = 0;
  int idle_cycles = 0;
  int generate_left = -1;
  int unsigned next_tag = 32'h0001_0000;
  logic [511:0] explicit_records [$];

  // record on the port
  bit busy = 0;
  bit offering = 0;
  bit abandon = 0;
  logic [511:0] current = '0;
  int beat = 0;
  int beats = 1;

  // figures
  longint cycles = 0;
  longint beats_accepted = 0;
  longint records_accepted = 0;
  longint ready_low_cycles = 0;
  longint two_beat_starts = 0;
  realtime two_beat_start_ns = 0.0;

  initial begin
    rec_valid = 0;
    rec_data = '0;
  end

  function automatic int pick_length();
    int choice;
    case (length_mode)
      LENGTH_LIST: begin
        choice = length_list[list_position % length_list.size()];
        list_position++;
        return choice;
      end
      LENGTH_RANGE: begin
        return 8 + roll(57);
      end
      LENGTH_MIX: begin
        if (chance(500)) begin
          case (roll(5))
            0: return 8;
            1: return 12;
            2: return 32;
            3: return 36;
            default: return 64;
          endcase
        end
        return 8 + roll(57);
      end
      default: begin
        return fixed_length;
      end
    endcase
  endfunction

  function automatic logic [511:0] retag(input logic [511:0] data);
    logic [511:0] copy;
    copy = data;
    copy[63:32] = next_tag;
    next_tag++;
    return copy;
  endfunction

  // records past NEXT_RSN and records cut by a reset go out again under new tags
  function automatic void send_again(input logic [511:0] data);
    explicit_records.push_back(retag(data));
  endfunction

  function automatic bit has_record();
    return explicit_records.size() != 0 || generate_left != 0;
  endfunction

  function automatic bit idle();
    return !busy && !has_record();
  endfunction

  function automatic void load_record();
    if (explicit_records.size() != 0) begin
      current = explicit_records.pop_front();
    end else begin
      current = make_record(next_tag, pick_length());
      next_tag++;
      if (generate_left > 0) begin
        generate_left--;
      end
    end
    beats = record_two_beats(current[7:0]) ? 2 : 1;
    beat = 0;
    busy = 1;
    idle_cycles = 0;
  endfunction

  always @(posedge clk) begin
    cycles++;
    if (!rec_ready) begin
      ready_low_cycles++;
    end

    // transfer
    if (offering && rec_ready) begin
      beats_accepted++;
      offering = 0;
      if (beat == 0 && beats == 2) begin
        two_beat_starts++;
        two_beat_start_ns = $realtime;
      end
      if (beat + 1 == beats) begin
        u_score.accept(record_tag(current), current, $realtime);
        records_accepted++;
        busy = 0;
      end else begin
        beat++;
      end
    end

    // a record whose first beat went in before a reset is incomplete in the FIFO
    if (abandon) begin
      abandon = 0;
      if (busy && beat > 0) begin
        send_again(current);
        busy = 0;
        offering = 0;
      end
    end

    if (!busy) begin
      idle_cycles++;
    end
    if (!offering) begin
      if (!busy && enable && has_record() && idle_cycles > min_gap && !chance(gap_permille)) begin
        load_record();
        offering = 1;
      end else if (busy && !chance(beat_gap_permille)) begin
        offering = 1;
      end
    end
    rec_valid <= offering;
    rec_data <= current[256 * beat +: 256];
  end

endmodule
