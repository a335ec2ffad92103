`timescale 1ns/1ps

module rtx_tb_acker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ack_ready,
  output logic        ack_valid,
  output logic [63:0] ack_data
);
  import rtx_tb_pkg::*;

  int unsigned random_state = 32'h0ac0_0001;

  // random numbers from this module's own state
  function automatic int unsigned roll(input int unsigned limit);
    random_state = random_step(random_state);
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  function automatic bit chance(input int permille);
    return roll(1000) < permille;
  endfunction

  // fabric behaviour
  bit automatic_acks = 1;
  bit hold = 0;
  real rtt_ns = 600.0;
  real rtt_spread_ns = 0.0;
  int loss_permille = 0;
  int partial_nack_permille = 0;
  int nack_empty_permille = 0;
  int partial_permille = 0;
  int duplicate_permille = 0;
  real duplicate_delay_ns = 100.0;
  int late_permille = 0;
  real late_delay_ns = 2000.0;
  int stale_permille = 0;
  int replay_loss_permille = 0;
  bit lose_fresh = 0;
  int gap_permille = 0;
  int periodic_nack = 0;

  // figures
  int fresh_packets = 0;
  longint accepted = 0;

  realtime due_ns [$];
  logic [63:0] due_word [$];
  bit offering = 0;
  logic [63:0] word = '0;

  initial begin
    ack_valid = 0;
    ack_data = '0;
  end

  function automatic void push(input realtime due, input logic [63:0] value);
    int position;
    position = due_ns.size();
    while (position > 0 && due_ns[position - 1] > due) begin
      position--;
    end
    due_ns.insert(position, due);
    due_word.insert(position, value);
  endfunction

  function automatic void flush();
    due_ns.delete();
    due_word.delete();
    offering = 0;
  endfunction

  function automatic int pending();
    return due_ns.size() + offering;
  endfunction

  function automatic int lost_records(input int full);
    int lost;
    lost = roll(256) & full;
    if (lost == 0) begin
      lost = 1 << roll($countones(full));
    end
    return lost;
  endfunction

  function automatic void packet_arrived(input int seq, input int count, input bit replay);
    realtime due;
    int full;
    int outcome;
    logic [63:0] value;
    if (!automatic_acks) begin
      return;
    end
    full = (1 << count) - 1;
    due = $realtime + rtt_ns;
    if (rtt_spread_ns > 0.0) begin
      due += real'(roll(int'(rtt_spread_ns)));
    end

    // stale acks, ahead of and behind the window
    if (chance(stale_permille)) begin
      if (chance(500)) begin
        push(due, ack_word(seq + 1000 + roll(1000), roll(256),
                           chance(500)));
      end else begin
        push(due, ack_word(seq - 600 - roll(1000), roll(256),
                           chance(500)));
      end
    end

    if (replay && chance(replay_loss_permille)) begin
      return;
    end
    if (!replay) begin
      fresh_packets++;
      if (lose_fresh) begin
        return;
      end
      if (periodic_nack > 0 && fresh_packets % periodic_nack == 0) begin
        push(due, ack_word(seq, full & ~(1 << roll(count)), 1));
        return;
      end
    end

    outcome = roll(1000);
    if (outcome < loss_permille) begin
      if (chance(late_permille)) begin
        push(due + late_delay_ns, ack_word(seq, full, 0));
      end
      return;
    end
    outcome -= loss_permille;
    if (outcome < partial_nack_permille) begin
      value = ack_word(seq, full & ~lost_records(full), 1);
    end else if (outcome < partial_nack_permille + nack_empty_permille) begin
      value = ack_word(seq, 0, 1);
    end else if (outcome < partial_nack_permille + nack_empty_permille + partial_permille) begin
      value = ack_word(seq, full & ~lost_records(full), 0);
    end else begin
      value = ack_word(seq, full, 0);
    end
    push(due, value);
    if (chance(duplicate_permille)) begin
      push(due + duplicate_delay_ns, value);
    end
  endfunction

  always @(posedge clk) begin
    if (ack_valid && ack_ready) begin
      u_score.ack_accepted(ack_data, $realtime);
      accepted++;
      offering = 0;
    end
    if (!rst_n) begin
      offering = 0;
    end else if (!offering && !hold && due_ns.size() != 0 && due_ns[0] <= $realtime
                 && !chance(gap_permille)) begin
      void'(due_ns.pop_front());
      word = due_word.pop_front();
      offering = 1;
    end
    ack_valid <= offering;
    ack_data <= word;
  end

endmodule
