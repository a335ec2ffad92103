`timescale 1ns/1ps

`ifndef GRADE_BENCH_TOP
`define GRADE_BENCH_TOP borkum_rtx_tb
`endif

module rtx_grade_latency (
  input logic         clk_core,
  input logic         clk_hif,
  input logic         rst_core_n,
  input logic         rst_hif_n,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [255:0] rec_data,
  input logic         flit_valid,
  input logic         flit_last,
  input logic [255:0] flit_data,
  input logic         flit_credit,
  input logic         ack_valid,
  input logic         ack_ready,
  input logic [63:0]  ack_data
);
  import rtx_tb_pkg::*;

  // bound in clk_core and clk_hif cycles
  int bound_cycles = 14;
  int bound_hif = 2;

  // +grade_latency_wait adds each record's own wait in the ingress FIFO to the bound, as the interface
  // document counts it, and +grade_latency_report lists the records over the bound without failing
  bit add_wait = 0;
  bit report_only = 0;

  initial begin
    void'($value$plusargs("grade_latency_cycles=%d", bound_cycles));
    void'($value$plusargs("grade_latency_hif=%d", bound_hif));
    add_wait = $test$plusargs("grade_latency_wait");
    report_only = $test$plusargs("grade_latency_report");
  end

  // clk_core period as the clock runs
  // The bench's generator rounds each half period to 1 ps, so +period_ns=0.909 gives 0.910 ns. The bound
  // is taken in cycles of the period measured between edges, never of the plusarg.
  realtime last_edge_ns = -1.0;
  real period_ns = 0.0;

  // records taken at rec_*, by tag
  realtime accept_ns [int unsigned];
  bit second_beat = 0;
  int unsigned accept_tag = 0;

  // a record cut by either reset is dropped by the host and the block
  always @(posedge clk_hif) begin
    if (!rst_hif_n || !rst_core_n) begin
      second_beat = 0;
    end else if (rec_valid && rec_ready) begin
      if (!second_beat) begin
        accept_tag = rec_data[63:32];
      end
      if (!second_beat && record_two_beats(int'(rec_data[7:0]))) begin
        second_beat = 1;
      end else begin
        second_beat = 0;
        accept_ns[accept_tag] = $realtime;
      end
    end
  end

  // A replay, a credit stall or a reset can leave records waiting in the ingress FIFO for as long as the
  // fabric takes, so the check stops at the first sign of one and starts again after the next core reset,
  // with the records taken from then on.
  bit armed = 0;
  realtime armed_ns = 0.0;
  bit core_was_reset = 0;
  int credits = FLIT_CREDITS;

  always @(posedge clk_hif) begin
    if (!rst_hif_n && rst_core_n) begin
      armed = 0;
    end
  end

  // wait in the ingress FIFO, from the first cycle in which the read controller could read a record to
  // its read, taken from the core side of the design
  // The record count steps by at most one per clk_core cycle, so any other step is a clear, after
  // which the records already counted have no known wait.
  longint core_cycle = 0;
  longint ready_cycle [128];
  bit ready_known [128];
  int counted = 0;
  int read_waits [$];
  int wait_by_tag [int unsigned];
  int wait_histogram [8];
  int worst_wait = 0;

  always @(posedge clk_core) begin
    int count;
    int index;
    count = int'(`GRADE_BENCH_TOP.dut.u_ingress.record_bin_q);
    index = int'(`GRADE_BENCH_TOP.dut.u_ingress.read_count_q);
    core_cycle++;

    if (!rst_core_n) begin
      read_waits.delete();
    end

    if (`GRADE_BENCH_TOP.dut.fresh_rd) begin
      read_waits.push_back(ready_known[index] ? int'(core_cycle - ready_cycle[index]) : -1);
      ready_known[index] = 0;
    end

    if (count == (counted + 1) % 128) begin
      ready_cycle[counted] = core_cycle + 1;
      ready_known[counted] = 1;
    end else if (count != counted) begin
      for (int i = 0; i < 128; i++) begin
        ready_known[i] = 0;
      end
    end
    counted = count;

    if (`GRADE_BENCH_TOP.dut.beat_valid && `GRADE_BENCH_TOP.dut.beat_first && read_waits.size() != 0) begin
      wait_by_tag[int'(`GRADE_BENCH_TOP.dut.beat_data[63:32])] = read_waits.pop_front();
    end
  end

  // east port, parsed as the bench's receiver does
  bit in_packet = 0;
  bit replay = 0;
  int remaining = 0;
  int granule_index = 0;
  int unsigned record_tag_seen = 0;
  realtime first_ns = 0.0;

  // results
  int checked = 0;
  int unchecked = 0;
  int over = 0;
  real worst_ns = 0.0;
  real worst_cycles = 0.0;
  real worst_period_ns = 0.0;

  function automatic void judge(input int unsigned tag, input realtime first);
    real latency_ns;
    real cycles;
    real bound_ns;
    int wait_cycles;
    string message;
    if (armed && !accept_ns.exists(tag)) begin
      u_score.error($sformatf("grade latency: fresh record tag %0h was never taken at rec_*", tag));
      return;
    end
    wait_cycles = wait_by_tag.exists(tag) ? wait_by_tag[tag] : -1;
    wait_by_tag.delete(tag);
    if (!armed || accept_ns[tag] < armed_ns) begin
      unchecked++;
      accept_ns.delete(tag);
      return;
    end
    latency_ns = first - accept_ns[tag];
    accept_ns.delete(tag);
    if (add_wait && wait_cycles < 0) begin
      u_score.error($sformatf("grade latency: no wait in the ingress FIFO is known for record tag %0h", tag));
      return;
    end
    cycles = (latency_ns - bound_hif * HIF_PERIOD) / period_ns;
    bound_ns = bound_hif * HIF_PERIOD + bound_cycles * period_ns;
    if (add_wait) begin
      bound_ns += wait_cycles * period_ns;
      cycles -= wait_cycles;
      wait_histogram[wait_cycles > 7 ? 7 : wait_cycles]++;
      if (wait_cycles > worst_wait) begin
        worst_wait = wait_cycles;
      end
    end
    checked++;
    if (add_wait ? cycles > worst_cycles : latency_ns > worst_ns) begin
      worst_ns = latency_ns;
      worst_cycles = cycles;
      worst_period_ns = period_ns;
    end
    if (latency_ns > bound_ns + 0.0005) begin
      over++;
      if (add_wait) begin
        message = $sformatf("grade latency: record tag %0h took %0.3f ns, %0d clk_hif and %0.2f clk_core cycles of %0.3f ns after a wait of %0d, bound %0d cycles (%0.3f ns)",
                            tag, latency_ns, bound_hif, cycles, period_ns, wait_cycles, bound_cycles, bound_ns);
      end else begin
        message = $sformatf("grade latency: record tag %0h took %0.3f ns, %0d clk_hif and %0.2f clk_core cycles of %0.3f ns, bound %0d cycles (%0.3f ns)",
                            tag, latency_ns, bound_hif, cycles, period_ns, bound_cycles, bound_ns);
      end
      if (report_only) begin
        u_score.note({"over ", message});
      end else begin
        u_score.error(message);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] granule;
    int first;
    int limit;
    real interval;

    if (last_edge_ns >= 0.0) begin
      interval = $realtime - last_edge_ns;
      if (period_ns > 0.0 && (interval > period_ns + 0.0005 || interval < period_ns - 0.0005)) begin
        armed = 0;
      end
      period_ns = interval;
    end
    last_edge_ns = $realtime;

    if (!rst_core_n) begin
      armed = 0;
      core_was_reset = 1;
      in_packet = 0;
      credits = FLIT_CREDITS;
    end else begin
      if (core_was_reset) begin
        core_was_reset = 0;
        armed = 1;
        armed_ns = $realtime;
      end
      if (ack_valid && ack_ready && ack_data[24]) begin
        armed = 0;
      end

      if (flit_valid) begin
        credits--;
        first = 0;
        if (!in_packet) begin
          in_packet = 1;
          replay = flit_data[24];
          remaining = 0;
          first = 2;
        end
        if (replay) begin
          armed = 0;
        end
        limit = flit_last ? 7 : 8;
        for (int g = first; g < limit; g++) begin
          granule = flit_data[32 * g +: 32];
          if (remaining == 0) begin
            if (granule[7:0] == 0) begin
              break;
            end
            remaining = record_granules(int'(granule[7:0]));
            granule_index = 0;
            first_ns = $realtime;
          end
          if (granule_index == 1) begin
            record_tag_seen = granule;
          end
          granule_index++;
          remaining--;
          if (remaining == 0 && !replay) begin
            judge(record_tag_seen, first_ns);
          end
        end
        if (flit_last) begin
          in_packet = 0;
        end
      end

      // one credit left counts as a stall, since the port count may lead the block's by a cycle
      if (flit_credit) begin
        credits++;
      end
      if (credits < 2) begin
        armed = 0;
      end
    end
  end

  final begin
    if (add_wait) begin
      $display("grade latency: %0d records checked, %0d not checked after a replay, stall or reset, worst %0.3f ns, %0d clk_hif and %0.2f clk_core cycles of %0.3f ns past the wait, bound %0d cycles",
               checked, unchecked, worst_ns, bound_hif, worst_cycles, worst_period_ns, bound_cycles);
      $display("grade latency: wait in the ingress FIFO of 0 to 7 or more cycles: %0d %0d %0d %0d %0d %0d %0d %0d, longest %0d",
               wait_histogram[0], wait_histogram[1], wait_histogram[2], wait_histogram[3], wait_histogram[4],
               wait_histogram[5], wait_histogram[6], wait_histogram[7], worst_wait);
    end else begin
      $display("grade latency: %0d records checked, %0d not checked after a replay, stall or reset, worst %0.3f ns, %0d clk_hif and %0.2f clk_core cycles of %0.3f ns, bound %0d cycles (%0.3f ns)",
               checked, unchecked, worst_ns, bound_hif, worst_cycles, worst_period_ns, bound_cycles,
               bound_hif * HIF_PERIOD + bound_cycles * worst_period_ns);
    end
    if (report_only) begin
      $display("grade latency: %0d records over the bound", over);
    end
    if (checked == 0) begin
      $error("grade latency: no record was checked");
    end
    if (over != 0 && !report_only) begin
      $error("grade latency: %0d records over the bound of %0d clk_core cycles", over, bound_cycles);
    end
  end

endmodule

bind `GRADE_BENCH_TOP rtx_grade_latency u_grade_latency (
  .clk_core    (clk_core),
  .clk_hif     (clk_hif),
  .rst_core_n  (rst_core_n),
  .rst_hif_n   (rst_hif_n),
  .rec_valid   (rec_valid),
  .rec_ready   (rec_ready),
  .rec_data    (rec_data),
  .flit_valid  (flit_valid),
  .flit_last   (flit_last),
  .flit_data   (flit_data),
  .flit_credit (flit_credit),
  .ack_valid   (ack_valid),
  .ack_ready   (ack_ready),
  .ack_data    (ack_data)
);
