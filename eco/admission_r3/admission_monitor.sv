// the read admission against the true flit queue, for the revision's own bench runs
// It reaches inside the design, which sign-off's bench may not, so make binds it to the traffic
// component only in the runs of eco-bench.
module rtx_tb_admission_monitor (
  input bit counting,
  input bit binds
);

  // The admission of clk_core cycle c gates the read of c+1, which would be taken in c+4, so each slot
  // is judged four cycles late from values sampled mid-cycle. The new record is counted as a two-beat
  // record, which pushes two flits and a third if it may close its packet, so the queue had room for it
  // if waiting_q at that take plus the close is at most 1. A slot counts as held by the flit room only
  // where every other term of the released admission allowed the read, since the entries term holds
  // a read whatever the flit room says, and the revised packer may admit on a count of its own.
  typedef struct packed {
    bit         counting;
    bit         advance;
    bit         possible;
    bit         read;
    bit         flit_held;
    bit         entries_held;
    bit         close_new;
    logic [1:0] waiting;
  } slot_t;

  slot_t   slots [5];
  bit      last_counting = 0;
  int      cases = 0;
  longint  held_slots;
  longint  held_flit;
  longint  held_room;
  longint  held_room_entries;
  longint  held_room_stalled;
  longint  held_entries;
  realtime first_held_room_ns;

  task automatic admission_clear();
    held_slots = 0;
    held_flit = 0;
    held_room = 0;
    held_room_entries = 0;
    held_room_stalled = 0;
    held_entries = 0;
    first_held_room_ns = -1.0;
  endtask

  always @(negedge dut.clk_core) begin
    slot_t now;
    bit advanced;
    now.counting = counting;
    now.advance = dut.u_packer.egress_advance;
    now.possible = dut.u_ingress.core_run && dut.u_ingress.available_q && !dut.u_ingress.second_q
                   && dut.u_ingress.alloc_ok && !dut.u_ingress.core_quiet && !dut.u_ingress.ingress_pause;
    now.read = dut.u_ingress.fresh_rd;
    now.flit_held = dut.u_packer.on_time && dut.u_packer.egress_advance
                    && (dut.u_packer.fresh_rd ? dut.u_packer.room_read : dut.u_packer.room_idle)
                    && !(dut.u_packer.fresh_rd ? dut.u_packer.fits_read : dut.u_packer.fits_idle);
    now.entries_held = dut.u_packer.on_time && dut.u_packer.egress_advance
                       && !(dut.u_packer.fresh_rd ? dut.u_packer.room_read : dut.u_packer.room_idle);
    now.close_new = dut.u_packer.fresh_rd ? dut.u_packer.ahead == 3'd6 : dut.u_packer.close_slot;
    now.waiting = dut.u_packer.waiting_q;
    for (int i = 4; i > 0; i--) begin
      slots[i] = slots[i - 1];
    end
    slots[0] = now;

    // slot c in 4, its read slot c+1 in 3, the take c+4 in 0
    if (slots[4].counting && slots[3].possible && !slots[3].read) begin
      held_slots++;
      held_entries += slots[4].entries_held;
      if (slots[4].flit_held) begin
        held_flit++;
        advanced = 1;
        for (int i = 0; i < 5; i++) begin
          advanced &= slots[i].advance;
        end
        if (int'(slots[0].waiting) + int'(slots[4].close_new) <= 1) begin
          if (!advanced) begin
            held_room_stalled++;
          end else begin
            held_room++;
            held_room_entries += slots[4].entries_held;
            if (first_held_room_ns < 0.0) begin
              first_held_room_ns = $realtime;
            end
          end
        end
      end
    end
  end


  // each measured window ends with its counts, and a held slot with room fails the run
  always @(negedge dut.clk_core) begin
    if (last_counting && !counting) begin
      cases++;
      $display("admission case %0d: %0d held slots, %0d held by the flit room, %0d of them with room in the flit queue and %0d more with an egress stall, %0d held by the entries",
               cases, held_slots, held_flit, held_room, held_room_stalled, held_entries);
      if (held_room != 0) begin
        u_score.error($sformatf("admission case %0d: %0d read slots held by the flit room while the flit queue had room, the first judged at %0.3f ns",
                                cases, held_room, first_held_room_ns));
      end
      if (binds && held_entries == 0) begin
        u_score.error($sformatf("admission case %0d: no read slot held by the entries, so the window did not bind", cases));
      end
    end
    if (!last_counting && counting) begin
      admission_clear();
    end
    last_counting = counting;
  end

endmodule

bind rtx_tb_traffic rtx_tb_admission_monitor u_admission_monitor (
  .counting (admission_counting),
  .binds    (admission_binds)
);
