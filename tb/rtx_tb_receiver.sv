`timescale 1ns/1ps

module rtx_tb_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit_valid,
  input  logic         flit_last,
  input  logic [255:0] flit_data,
  output logic         flit_credit
);
  import rtx_tb_pkg::*;

  int unsigned random_state = 32'h5eed_0001;

  // random numbers from this module's own state
  function automatic int unsigned roll(input int unsigned limit);
    random_state = random_step(random_state);
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  function automatic bit chance(input int permille);
    return roll(1000) < permille;
  endfunction
  bit armed = 0;

  // credit return
  int credits = FLIT_CREDITS;
  int credit_delay_min = 4;
  int credit_delay_max = 4;
  int stall_permille = 0;
  int stall_cycles = 0;
  int stall_left = 0;
  bit credit_hold = 0;
  int ignored_pulses = 0;
  longint cycle = 0;
  longint credit_due [$];

  // stream checks
  realtime no_flit_before = 0.0;
  longint flits = 0;
  longint packets_received = 0;

  // receiver state
  bit in_packet = 0;
  logic [31:0] crc = '1;
  int remaining = 0;
  int record_index = 0;
  int record_granule = 0;
  logic [511:0] record_bits = '0;
  realtime record_first_ns = 0.0;

  // last packet, for the directed comparison
  logic [255:0] packet_flits [$];
  int last_seq = 0;
  int last_entry = 0;
  bit last_replay = 0;
  int seq_log [$];
  int count_log [$];

  // +corrupt_flit=N flips a payload bit of the N-th flit as the bench sees it, to show the checks fail
  longint corrupt_flit = -1;

  initial begin
    flit_credit = 0;
    void'($value$plusargs("corrupt_flit=%d", corrupt_flit));
  end

  function automatic void schedule_credit();
    longint due;
    due = cycle + credit_delay_min + roll(credit_delay_max - credit_delay_min + 1);
    if (credit_due.size() != 0 && credit_due[$] > due) begin
      due = credit_due[$];
    end
    credit_due.push_back(due);
  endfunction

  function automatic void take_flit(input logic [255:0] data);
    logic [255:0] flit_data;
    logic [31:0] header;
    logic [31:0] granule;
    logic [255:0] covered;
    int first;
    int limit;
    int carried;
    bit padding;

    if ($realtime < no_flit_before) begin
      u_score.error("flit sent during the quiet time after a core reset");
    end
    if (credits <= 0) begin
      u_score.error("flit sent without a credit");
    end else begin
      credits--;
    end
    flit_data = data;
    if (flits + 1 == corrupt_flit) begin
      flit_data[100] = !flit_data[100];
    end
    schedule_credit();
    u_score.trace($sformatf("flit%s, %0d credits left", flit_last ? " last" : "", credits));
    flits++;

    // header
    first = 0;
    if (!in_packet) begin
      header = flit_data[31:0];
      if (header[31:25] != 0 || flit_data[63:32] != 0) begin
        u_score.error($sformatf("packet header %h %h has bits that must be zero", flit_data[63:32], header));
      end
      last_seq = header[15:0];
      last_entry = header[23:16];
      last_replay = header[24];
      u_score.packet_begin(last_seq, last_entry, last_replay);
      packet_flits.delete();
      in_packet = 1;
      crc = '1;
      record_index = 0;
      remaining = 0;
      first = 2;
    end
    packet_flits.push_back(flit_data);
    covered = flit_data;
    if (flit_last) begin
      covered[255:224] = '0;
    end
    crc = crc_flit(crc, covered);

    // records, found by their length bytes
    limit = flit_last ? 7 : 8;
    carried = 0;
    padding = 0;
    for (int g = first; g < limit; g++) begin
      granule = flit_data[32 * g +: 32];
      if (padding) begin
        if (granule != 0) begin
          u_score.error($sformatf("packet %0d has a nonzero granule %0d after its padding", last_seq, g));
        end
        continue;
      end
      if (remaining == 0) begin
        if (granule[7:0] == 0) begin
          padding = 1;
          if (granule != 0) begin
            u_score.error($sformatf("packet %0d has a nonzero padding granule %0d", last_seq, g));
          end
          continue;
        end
        if (record_index >= MAX_RECORDS) begin
          u_score.error($sformatf("packet %0d holds more than %0d records", last_seq, MAX_RECORDS));
        end
        remaining = record_granules(granule[7:0]);
        record_granule = 0;
        record_bits = '0;
        record_first_ns = $realtime;
      end
      record_bits[32 * record_granule +: 32] = granule;
      record_granule++;
      remaining--;
      carried++;
      if (remaining == 0) begin
        u_score.packet_record(record_index, record_bits, record_granule, record_first_ns);
        record_index++;
      end
    end
    if (carried == 0 && !flit_last) begin
      u_score.error($sformatf("packet %0d has a flit without records before its last", last_seq));
    end

    if (flit_last) begin
      if (flit_data[255:224] != ~crc) begin
        u_score.error($sformatf("packet %0d CRC %h, expected %h", last_seq, flit_data[255:224], ~crc));
      end
      if (remaining != 0) begin
        u_score.error($sformatf("packet %0d ends inside a record", last_seq));
      end
      if (record_index == 0) begin
        u_score.error($sformatf("packet %0d holds no record", last_seq));
      end
      seq_log.push_back(last_seq);
      count_log.push_back(record_index);
      u_score.packet_end($realtime);
      u_acker.packet_arrived(last_seq, record_index, last_replay);
      packets_received++;
      in_packet = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // a packet cut by a core reset is discarded, and the credits start again at the quiet time's end
      in_packet = 0;
      credit_due.delete();
      credits = FLIT_CREDITS;
      stall_left = 0;
      flit_credit <= 0;
    end else begin
      if (armed && flit_valid) begin
        take_flit(flit_data);
      end

      // credit return, in order and one a cycle
      if (stall_left > 0) begin
        stall_left--;
      end else if (chance(stall_permille)) begin
        stall_left = stall_cycles;
        u_score.trace($sformatf("credit return stalls for %0d cycles, %0d credits held", stall_cycles, credits));
      end
      if (ignored_pulses > 0) begin
        ignored_pulses--;
        flit_credit <= 1;
      end else if (!credit_hold && stall_left == 0 && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits++;
        flit_credit <= 1;
      end else begin
        flit_credit <= 0;
      end
    end
  end

endmodule
