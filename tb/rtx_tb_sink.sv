`timescale 1ns/1ps

module rtx_tb_sink (
  input  logic        clk,
  input  logic        cpl_valid,
  input  logic [63:0] cpl_data,
  output logic        cpl_ready
);
  import rtx_tb_pkg::*;

  int unsigned random_state = 32'h0bad_cafe;

  // random numbers from this module's own state
  function automatic int unsigned roll(input int unsigned limit);
    random_state = random_step(random_state);
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  function automatic bit chance(input int permille);
    return roll(1000) < permille;
  endfunction

  // ready settings
  bit armed = 0;
  bit hold_low = 0;
  int low_permille = 0;
  bit exempt = 0;
  bit keep_log = 0;
  logic [63:0] completion_log [$];

  // figures
  longint cycles = 0;
  longint taken = 0;

  bit waiting = 0;
  logic [63:0] waiting_word = '0;
  bit next_ready = 1;

  initial begin
    cpl_ready = 1;
  end

  always @(posedge clk) begin
    cycles++;

    // an offered completion holds until it is taken, except across a reset
    if (armed && !exempt && waiting && (!cpl_valid || cpl_data != waiting_word)) begin
      u_score.error($sformatf("completion %h withdrawn or changed before it was taken", waiting_word));
    end

    if (armed && cpl_valid && cpl_ready) begin
      u_score.completion(cpl_data);
      taken++;
      if (keep_log) begin
        completion_log.push_back(cpl_data);
      end
    end
    waiting = armed && cpl_valid && !cpl_ready;
    waiting_word = cpl_data;

    next_ready = !hold_low && !chance(low_permille);
    cpl_ready <= next_ready;
  end

endmodule
