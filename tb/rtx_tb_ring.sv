`timescale 1ns/1ps

module rtx_tb_ring (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import rtx_tb_pkg::*;

  // A word driven after edge n is taken by the port register at n + 1 and leaves the output register at
  // n + 2, so the bench samples it at n + 3.
  localparam int LATENCY = 3;
  localparam int HISTORY = 8;
  localparam int TIMEOUT_CYCLES = 400;

  localparam int KIND_EMPTY = 0;
  localparam int KIND_FOREIGN = 1;
  localparam int KIND_REQUEST = 2;

  int unsigned random_state = 32'h7177_0001;

  // random numbers from this module's own state
  function automatic int unsigned roll(input int unsigned limit);
    random_state = random_step(random_state);
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  function automatic bit chance(input int permille);
    return roll(1000) < permille;
  endfunction
  bit armed = 0;
  bit silent = 0;
  int skip = 0;
  int background_permille = 0;
  longint cycle = 0;

  // words driven, by cycle
  int sent_kind [HISTORY];
  logic [47:0] sent_word [HISTORY];
  int sent_id [HISTORY];
  int sent_expect [HISTORY];
  bit sent_check [HISTORY];

  // requests waiting for a slot
  logic [47:0] inject_word [$];
  int inject_id [$];
  int inject_expect [$];
  int next_id = 1;

  // request being served
  bit outstanding = 0;
  int outstanding_id = 0;
  logic [7:0] outstanding_address = '0;
  bit outstanding_write = 0;
  bit forgotten = 0;
  logic [7:0] forgotten_address = '0;

  // answers by request
  bit result_err [int];
  logic [31:0] result_data [int];
  bit result_at_once [int];

  // figures
  longint forwarded = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    for (int i = 0; i < HISTORY; i++) begin
      sent_kind[i] = KIND_EMPTY;
      sent_word[i] = '0;
      sent_id[i] = 0;
      sent_expect[i] = RING_SERVE;
      sent_check[i] = 0;
    end
  end

  function automatic bit is_response_for(input logic [47:0] value, input logic [7:0] address);
    return value[47] && value[45:40] == NODE_ID && value[39:32] == address;
  endfunction

  function automatic void finish_request(input int id, input bit err, input logic [31:0] data, input bit at_once);
    result_err[id] = err;
    result_data[id] = data;
    result_at_once[id] = at_once;
  endfunction

  function automatic void check_slot(input int slot);
    logic [47:0] sent;
    sent = sent_word[slot];
    case (sent_kind[slot])
      KIND_FOREIGN: begin
        if (!ring_out_valid || ring_out_data != sent) begin
          u_score.error($sformatf("ring word %h not forwarded (out %0d %h)", sent, ring_out_valid, ring_out_data));
        end else begin
          forwarded++;
        end
      end
      KIND_REQUEST: begin
        if (ring_out_valid && ring_out_data == ring_word(1, 1, NODE_ID, sent[39:32], 32'd0)) begin
          if (!outstanding && sent_expect[slot] == RING_SERVE) begin
            u_score.error($sformatf("ring request %h answered with an error at once", sent));
          end
          finish_request(sent_id[slot], 1, 32'd0, 1);
        end else if (ring_out_valid) begin
          u_score.error($sformatf("slot of ring request %h left as %h", sent, ring_out_data));
          finish_request(sent_id[slot], 1, 32'd0, 1);
        end else if (outstanding) begin
          u_score.error($sformatf("ring request %h taken while another is served", sent));
          finish_request(sent_id[slot], 1, 32'd0, 1);
        end else if (sent_expect[slot] == RING_ERROR_AT_ONCE) begin
          u_score.error($sformatf("ring request %h during a core reset was not answered at once", sent));
          finish_request(sent_id[slot], 1, 32'd0, 1);
        end else begin
          outstanding = 1;
          outstanding_id = sent_id[slot];
          outstanding_address = sent[39:32];
          outstanding_write = sent[46];
        end
      end
      default: begin
        if (!ring_out_valid) begin
          return;
        end
        if (outstanding && is_response_for(ring_out_data, outstanding_address)) begin
          if ((ring_out_data[46] || outstanding_write) && ring_out_data[31:0] != 0) begin
            u_score.error($sformatf("ring response %h carries data", ring_out_data));
          end
          outstanding = 0;
          finish_request(outstanding_id, ring_out_data[46], ring_out_data[31:0], 0);
        end else if (forgotten && is_response_for(ring_out_data, forgotten_address)) begin
          u_score.error($sformatf("ring response %h for a request that a ring reset cancelled", ring_out_data));
          forgotten = 0;
        end else begin
          u_score.error($sformatf("ring word %h appeared in an empty slot", ring_out_data));
        end
      end
    endcase
  endfunction

  function automatic logic [47:0] foreign_word();
    logic [5:0] node;
    node = 1 + roll(63);
    if (chance(100)) begin
      return ring_word(1, chance(500), NODE_ID, roll(256),
                       roll(0));
    end
    return ring_word(chance(500), chance(500), node,
                     roll(256), roll(0));
  endfunction

  // a ring reset cancels the request being served and loses the words in flight
  function automatic void reset_begin();
    if (outstanding) begin
      forgotten = 1;
      forgotten_address = outstanding_address;
      finish_request(outstanding_id, 1, 32'd0, 0);
      outstanding = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      if (sent_check[i] && sent_kind[i] == KIND_REQUEST) begin
        forgotten = 1;
        forgotten_address = sent_word[i][39:32];
        finish_request(sent_id[i], 1, 32'd0, 0);
      end
      sent_check[i] = 0;
    end
    silent = 1;
  endfunction

  // Words that arrive in the three cycles after the port rises are not forwarded, so the first word is
  // driven at the third edge and taken at the fourth.
  function automatic void reset_end();
    silent = 0;
    skip = 2;
  endfunction

  always @(posedge clk) begin
    int slot;
    cycle++;
    if (cycle > LATENCY) begin
      slot = (cycle - LATENCY) % HISTORY;
      if (armed && sent_check[slot]) begin
        check_slot(slot);
      end
    end

    // next slot: a waiting request, a word for another node, or nothing
    slot = cycle % HISTORY;
    sent_check[slot] = armed && rst_n && !silent;
    sent_id[slot] = 0;
    sent_expect[slot] = RING_SERVE;
    if (silent || !rst_n || skip > 0) begin
      sent_kind[slot] = KIND_EMPTY;
      sent_word[slot] = '0;
      sent_check[slot] = 0;
      skip = (skip > 0 && rst_n && !silent) ? skip - 1 : skip;
    end else if (inject_word.size() != 0) begin
      sent_kind[slot] = KIND_REQUEST;
      sent_word[slot] = inject_word.pop_front();
      sent_id[slot] = inject_id.pop_front();
      sent_expect[slot] = inject_expect.pop_front();
    end else if (chance(background_permille)) begin
      sent_kind[slot] = KIND_FOREIGN;
      sent_word[slot] = foreign_word();
    end else begin
      sent_kind[slot] = KIND_EMPTY;
      sent_word[slot] = '0;
    end
    ring_in_valid <= sent_kind[slot] != KIND_EMPTY;
    ring_in_data <= sent_word[slot];
  end

  // register access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input int outcome,
                        output bit err, output logic [31:0] read_data);
    int id;
    id = next_id;
    next_id++;
    inject_word.push_back(ring_word(0, write, NODE_ID, address, write ? data : 32'd0));
    inject_id.push_back(id);
    inject_expect.push_back(outcome);
    wait_result(id, err, read_data);
  endtask

  task automatic wait_result(input int id, output bit err, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!result_err.exists(id) && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #0.05;
      waited++;
    end
    if (!result_err.exists(id)) begin
      u_score.error($sformatf("no answer to ring request %0d within %0d cycles", id, TIMEOUT_CYCLES));
      outstanding = 0;
      err = 1;
      read_data = '0;
      return;
    end
    err = result_err[id];
    read_data = result_data[id];
    repeat (2) @(posedge clk);
    #0.05;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] read_data);
    bit err;
    access(0, address, 32'd0, RING_SERVE, err, read_data);
    if (err) begin
      u_score.error($sformatf("read of register %h answered with an error", address));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    bit err;
    logic [31:0] read_data;
    access(1, address, data, RING_SERVE, err, read_data);
    if (err) begin
      u_score.error($sformatf("write of register %h answered with an error", address));
    end
  endtask

  // two requests in consecutive slots: the second finds the node busy
  task automatic busy_pair(input logic [7:0] first, input logic [7:0] second, output logic [31:0] first_data,
                           output bit second_err);
    int id;
    bit err;
    logic [31:0] data;
    id = next_id;
    next_id += 2;
    inject_word.push_back(ring_word(0, 0, NODE_ID, first, 32'd0));
    inject_id.push_back(id);
    inject_expect.push_back(RING_SERVE);
    inject_word.push_back(ring_word(0, 0, NODE_ID, second, 32'd0));
    inject_id.push_back(id + 1);
    inject_expect.push_back(RING_ERROR_AT_ONCE);
    wait_result(id + 1, second_err, data);
    if (!result_at_once[id + 1]) begin
      u_score.error("second ring request was not answered in its own slot");
    end
    wait_result(id, err, first_data);
    if (err) begin
      u_score.error("first ring request of a busy pair answered with an error");
    end
  endtask

endmodule
