Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. A second set of cases was worked through the plan later, and the replay models and the first
synthesis added findings of their own. Each row gives the failing case, its severity, the fix that is now
in the specification or the reason for none, and the test or run that covers it. Bench cases are named as
in the testbench section of the specification, and runs as in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A record NACKed 630 ns after its write holds its slot, and a write pointer that allocates strictly
       in order stops ingress until the replay is acknowledged, although fewer than 512 slots are in use
     - high
     - Allocation takes any free slot or pair. Completions carry a 16-bit RSN, and the manifest holds each
       record's slot and RSN offset
     - ``nack_full_rate``, ``store_fill_recovery``
   * - With ``cpl_ready`` low and acks every cycle, a registered fill test admits 5 to 29 acks in flight,
       40 or more completions for 32 places, and slots leak for good
     - high
     - Each clearing ack pushes one 16-bit request into a 16-deep queue. ``ack_ready`` counts places taken
       at acceptance and keeps two spare
     - ``ack_queue_bound``, model variant ``ack_spare``, ack unit bench
   * - An ack for records of a packet being replayed clears the still-live entry, the slots are freed and
       overwritten, and the replay sends another record's data under a good CRC
     - high
     - The pick reads, clears and retires the entry in one table cycle and keeps the copy. Same-cycle
       writes merge as retire, then ack, then replay-pending. An ack that clears nothing does nothing and
       is counted
     - ``replay_race``, pipeline model, ack unit bench
   * - At 160 entries with one-record packets and all entries live, the tail is lost and a later packet
       NACKed. The replay needs the entry that the tail holds, and nothing can move
     - high
     - Entries are reserved when a packet opens. A non-tail pick needs a free entry, and the tail can
       always be picked (see the model findings for how its entry is handed over)
     - ``full_window_deadlock``, message model
   * - The last ack of the tail frees its entry, and the packer rewrites its manifest word before the
       completion unit reads it
     - high
     - An entry leaves the window only after every manifest read it owes has been granted
     - ``entry_reuse_manifest``, pipeline model
   * - With 8-byte records back to back a flit waits until it is full (k+10), and a host pause between
       the beats of a record leaves no bound at all
     - high
     - A partly filled flit waits at most one cycle. The write side publishes whole records, so the core
       reads both beats in consecutive cycles. The path is fixed at eight stages
     - ``latency_bound``, latency assertion in the egress, forward-path unit bench
   * - With ``cpl_valid`` and ``cpl_ready`` both registered a completion leaves every other cycle, 400 M/s
       against 800 M/s of one-beat records
     - medium
     - ``cpl_ready`` drives the load enable of the completion port register, which leaves 750 ps after
       its input delay
     - ``completion_rate``, completion FIFO unit bench
   * - ``rst_hif_n`` alone between the two beats of a 48-byte record loses beat 2, and ``rst_core_n``
       alone lets three beats in before ``rec_ready`` falls
     - high
     - Whole records are published. The core finishes a record it has begun. Both FIFO sides are held in
       reset by an interlocked handshake that stops the host side first. A core reset discards every
       record not yet completed and the host resumes from ``NEXT_RSN``
     - ``hif_reset_mid_record``, ``core_reset_mid_record``, ingress FIFO unit bench
   * - 32-byte records at full rate need 10 flits per 10 ns when the gap flushes each flit half empty
     - medium
     - The one-cycle wait gives 9 flits per 10 ns (90%)
     - ``workload_rate``, forward-path unit bench
   * - Six ``clk_core`` scan chains of 1,500 flops cannot hold the flops
     - medium
     - More chains of at most 900 flops (now eighteen, see below)
     - ``check_floorplan.py`` in ``make ci``, scan shift simulation

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A two-beat record moves a published beat pointer by two, from Gray 000 to 011, and a capture between
       the two bits reads 3. Zero-delay simulation cannot show it
     - high
     - A Gray-coded count of whole records crosses, stepping by one per record, and the core keeps its own
       beat pointer. An assertion holds every crossed Gray value to one changed bit per edge
     - Gray assertions in the ingress FIFO, ``mixed``, ingress FIFO unit bench
   * - With every entry live and a burst loss of T and T+1, a fresh packet takes the entry freed by the
       pick of T, and T's replay finds none
     - high
     - The replay's entry and sequence number are reserved in the cycle of the pick, fresh opens are held
       during each pick, and the packer takes no fresh record until the replay's last record
     - ``full_window_deadlock``, ack unit bench case of a full window with the two oldest lost
   * - After the store fills once, a pointer that steps over used slots at one a cycle laps 512 slots
       before it finds a free one, and the rate settles near 122 Gb/s
     - high
     - A pipelined search of the whole in-use vector in groups of 16 gives a free slot and a free pair
       every cycle, and holds when there is none
     - ``store_fill_recovery``, forward-path unit bench
   * - After a core reset numbering restarts, and an ack of old packet 39 completes new packet 39. A
       longer reset does not help, since an ack stalled by ``ack_ready`` is accepted afterwards
     - high
     - A quiet time of 1,024 cycles after a core reset accepts and drops acks and opens no packet. The
       fabric must deliver or drop everything sent before the reset within that time
     - ``old_ack_after_core_reset``, message model variant ``quiet_fabric``
   * - After ``rst_hif_n`` alone the host's record count and the core's RSN differ by the records that
       the FIFO discarded, and completions name the wrong records
     - high
     - After either reset ingress stays paused until the host has read ``NEXT_RSN`` and written
       ``CTRL.resume``, and the host restarts its count from that value
     - ``resets`` run (resume protocol after every reset)

Model and synthesis findings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With a full window the tail's record is lost and times out. The tail can leave only after its own
       replay read, which follows the pick, and the pick needs a free entry
     - high
     - A tail pick in a full window hands the tail's own entry to the replay. The design does so at once
       and holds its manifest read until the completion reads the entry owes are granted. The message
       model allows the hand-over only when no completion read is owed. The pipeline model checks the
       design's order in its reduced run, which leaves out the progress check
     - message model variant ``tail_takeover``, ``full_window_deadlock``, ack unit bench
   * - In that hand-over a completion read of the old tail entry granted in the pick's result cycle
       took one window off its sequence number, although the tail steps past the entry only at the end
       of that cycle, so the completion carried a sequence number one window too low
     - high
     - The correction applies from the drain state on, after the tail has stepped. Found after the RTL
       freeze, so the freeze moved to the corrected design
     - pipeline model variant ``reuse_sequence``, ack unit bench case ``read_at_reuse_pick``
   * - An ack that clears the tail's last record leaves its request in the table's result register for
       one cycle, the tail leaves, and a fresh packet's manifest write replaces the word before the
       completion read
     - high
     - The owed-read test covers the result register, the queue, and completion and replay requests until
       their grant
     - pipeline model variant ``owed_result``, ``entry_reuse_manifest``
   * - At 256 entries synthesis gave 66,465 cells and 16,122 flops against a plan of 50,000 cells and
       11,000 flops, and 13,712 ``clk_core`` flops at 160 entries do not fit fourteen chains of 900
     - medium
     - ``ENTRIES`` is 160, the nearest to the planned size. Sixteen ``clk_core`` chains of at most 859
       flops and one each for ``clk_hif`` and ``clk_ring``, with ``scan_in`` and ``scan_out`` 18 bits wide
     - ``runs/synthesis_entries.rst``, ``check_floorplan.py``
   * - With ``TICK_DIV`` 0 and ``TIMEOUT`` 100 the 7-bit age wrapped before the scan came round, and a
       lost packet was never replayed
     - high
     - ``TICK_DIV`` below 8 is taken as 8 and ``TIMEOUT`` has 6 bits, so every entry is seen within 32 ticks
     - ``tick_div_zero``

Layout review
-------------

The routed layout of run ``reuse_fix_rebuilt`` passed sign-off, and was then read as the NIC top would
read it. The rows below are the cases that this left open, with the fix and the run or test that shows
it. The figures of the fixed layout come from run ``closure_rebuilt``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The outline was not held once the RTL was frozen, so a later change could grow it unseen
     - low
     - The outline of the RTL freeze, 151.740 x 227.610 um (34,537.5 um2), is a goal of the limits
       (``die_area_um2`` at most 34,600) and stays as it is
     - sign-off ``goals`` in every whole run
   * - 8,177 hold buffers, 12% of the placed instances, most on scan inputs between chain neighbours on
       different leaf clock cells, because the chains were stitched by location before the tree
     - medium
     - The chains are stitched again after the clock tree, each leaf group kept together. Hold buffers
       fell to 4,948 (3.85% of cell area), 1,092 of them on scan inputs against 5,256
     - ``runs/scan_leaf_order.rst``, ``make hold-cells``, ``make scan-sim``, ``make equivalence-final``
   * - The deliverable names ECO scripts, and the flow had none, so a late timing miss or logic fix
       would mean a new layout
     - medium
     - A timing ECO stage on the routed database, which changes nothing on a clean layout, and a
       functional ECO from a change file applied to a copy, with its own sign-off configuration
     - ``runs/eco_timing.rst`` (``eco_timing_flit_last_hold``, ``eco_timing_clean``),
       ``runs/eco_function.rst`` (``eco_id_revision``)
   * - The offset list was empty with no record of why, although the requirements expect skew to be
       spent on the SRAM read into the rotator and the manifest read into the store address
     - medium
     - Each of the 14 macro clock pins is timed against the flow's 50 ps offset rule and the hand-off
       offset list carries the reason for each. The tightest SRAM read path has 485.2 ps at SS
     - ``runs/offset_evidence.rst``, ``make offset-evidence``
   * - The only picture of the layout was 320 pixels wide, so placement, congestion, the tree and the
       drop could not be judged from the record
     - low
     - ``make layout-pictures`` draws the floorplan, density, congestion, the ``clk_core`` tree by
       insertion delay and the drop of each rail, each under 300 kB
     - ``runs/layout_pictures.rst``
   * - Setup slack fell from 142.5 to 85.6 ps with the RTL correction, and the static drop of 2.71%
       left 0.29% of the 3% to the NIC top
     - medium
     - The worst path (``u_csr.cfg_tick_div`` into ``u_timeout.now_tick``) is single-cycle, because
       ``TICK_DIV`` may be written at any time. The register files got their own M5 and M7 straps and
       every other M7 pair lies under M9, which took the drop to 1.28% (``VDD``)
     - ``runs/setup_margin.rst``, ``runs/ir_drop.rst``
   * - Mutants 8, 23, 26 and 109 survive, said to change no port, without a test or a proof
     - low
     - No bench case can reach them under the interface. The equivalence of each mutated RTL with the
       RTL ended undecided, or different only at a store bank pin for 8, so all four stay listed as
       weaknesses
     - ``runs/mutant_survivors.rst``, bench section of the specification
   * - Sign-off read the worst hold of ``closure_rebuilt`` as 4.1 ps at FF, into the write data of
       ``u_manifest.u_lo.u_mem``, which leaves a NIC top that times the block flat almost nothing;
       the estimates before routing had made that net and its launch clock slower than the extraction
     - medium
     - The timing ECO stage holds the routed layout to 12 ps of hold on extracted wires, padding only
       the ends under it: three buffers in front of the SRAM's write data (run ``routed_hold_12``)
     - ``runs/eco_timing.rst`` (``routed_hold_12``, ``eco_timing_clean_2``), ``runs/signoff_pass.rst``
   * - The README did not name the commit of its figures or list what is open, the run table had no
       commit, and the model wrote outside the checkout
     - low
     - The README names the commit and lists the open items, ``runs/runs.csv`` has a commit column and
       ``make model`` works under ``build/``
     - README, ``runs/runs.csv``

Review of the 1.1 GHz grade
---------------------------

The plan of the 1.1 GHz grade was worked through against the requirements, the released design and its
budgets, with cases in operation, at the limits and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The grade's budget of -13.4 to +4.3 ps came from the 1.0 GHz layout before the chains were
       stitched by clock leaf. The release layout has 74.3 ps in sign-off and 61.9 ps in the flow, so
       -16.7 and -29.1 ps at 0.909 ns, with other worst endpoints
     - medium
     - The worst endpoints and their count were read again from the release layout at 0.909 ns in
       sign-off timing on its SS parasitics before any step: 18 endpoints in seven classes, -110.7 ps in
       all
     - ``runs/g1100_closure.rst`` (Release 1.0 at 0.909 ns)
   * - The floorplan script sizes the core from the synthesized area, so the grade's larger synthesis
       would move the outline, the LEF would no longer fit the top and the die-area goal would fail
     - high
     - The grade takes release 1.0's outline, macro places and pins as a fixed input
       (``flow/grades/released_floorplan``), checks its macro places against them and its starting
       utilization within 53% +-1% (53.11%), and upsizes only after placement
     - ``make GRADE=g1100 check-pins``, the die-area goal and ``make GRADE=g1100 cell-targets``
   * - The ack table's tail-zero update and the packer's choice sit in one-cycle loops, so an offset
       that helps one direction takes the same from the other, and offsets limited to the SRAM clock pins
       reach only paths that keep about 396 ps
     - medium
     - The loops are closed by placement, sizing and threshold voltage, with both directions reported.
       Offsets may serve paths outside the loops, each checked for hold at FF, for the path it takes from
       and against the 350 ps insertion target. The grade needed none
     - ``make GRADE=g1100 loop-report``, ``make GRADE=g1100 offset-evidence``, ``runs/g1100_closure.rst``
   * - 1,024 ``clk_core`` cycles of quiet time after a core reset are 931 ns at 1.1 GHz. A fabric that
       drains old traffic in 1,000 ns suits the 1.0 GHz grade, but at 1.1 GHz an old ack arriving at
       950 ns completes records of a new packet that were never delivered
     - high
     - The interface and integration documents give each interface time counted in ``clk_core`` cycles in
       ns for both grades, with the drain bound that the NIC top must meet (1,024 ns and 931 ns)
     - interface document, section Cycle-counted times; integration notes, section Speed grades
   * - An RTL change for the grade alone, such as a registered ``TICK_DIV`` clamp, applied to the shared
       RTL would rebuild the 1.0 GHz layout, lose its routed hold fixes and leave release 1.0
       unreproducible from main
     - high
     - The 1.0 GHz build keeps its RTL, scripts and settings and gives release 1.0's final DEF again.
       An RTL change for the grade would be a patch applied to a copy, with its own bench case and
       equivalence run. The grade needed none
     - ``make check-release-def`` (checksum in ``runs/release_1_0_final_def.sha256``), release record
       of 1.1

Release 1.2 review
------------------

The spare cells and the metal-only ECO of release 1.2 were worked through the released design, hunting
faults in operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ID revision change uses AND4, NAND3, OR2 and AND2 cells, of which only the inverter is in the
       spare mix, so a stage that maps each gate onto a spare of its kind stops at the first line. Every
       spare flop sat on ``clk_core``, so the 700 flops of ``clk_hif`` and ``clk_ring`` had none
     - high
     - The change is written in the mix's kinds (two NAND2, a NOR2, two XNOR2), proved equal to the
       patched RTL and timed at 0.909 ns before mapping. Every CSR register has three groups within
       20 um, and at least three groups each carry ``clk_hif`` and ``clk_ring`` flops
     - ``make GRADE=g1100 eco-premap ECO=id_revision_metal``, ``make spare-reach`` on both grades,
       ``runs/eco_metal.rst``
   * - The database refuses to rewire a pin of a dont_touch cell (ODB-0370), and every spare gate is
       dont_touch, so the ECO stops at the first spare it maps
     - high
     - The ECO lifts dont_touch on each mapped spare just before it reconnects it, and on no other
     - ``make eco-function ECO=id_revision_metal`` on both grades, and the hand-off's spare list,
       which marks the used spares
   * - Incremental detailed routing also moves neighbouring wires and the clock trunks, 20 to 28 um from
       the ID change, while FF hold has 9.6 and 13.5 ps, and the frozen check passes a moved trunk
     - high
     - The touched nets are routed in a scratch design where every other net is held as a special net,
       and spliced back. A comparison with the base lists every net whose wiring or connections changed
       and fails the stage on any net outside the change, or on a cell added, moved or removed
     - the ECO stage's net comparison (``scripts/compare_def_nets.py``) and its bad cases
       (``make test-compare-def-nets``), ``runs/eco_metal.rst``
   * - The 1.0 GHz grade sizes its core from the synthesized area and rounds the width to a site, so a
       few um2 of an RTL fix move the outline, the pins and the macros, and the drop-in fails
     - high
     - Both grades take release 1.0's floorplan as a fixed input with the 53% +-1% check, spares counted
     - ``make check-pins`` and ``make cell-targets`` on both grades
   * - The floorplan and scan check fails when a scan flop is in no chain, and the spare flops are
       outside the chains, so every landing fails
     - medium
     - The chain, floorplan and view checks count ``spare_*`` apart, by name, and report them
     - CI on the base with spares, and ``make test-checks`` (``tests/cases/unchained_flop``: an unchained
       register that is no spare)

Release 1.3 review: long-reach derivative
-----------------------------------------

The derivative ``borkum_rtx_lr`` (256 entries, a 1,024-slot store in eight 256x128 macros, a 1,200 ns
round trip) was worked through the released design in operation, at limits and mode changes, and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The packer writes the replay flag at bit 120 of the manifest word and the completion unit
       returns it in completion bit 32, so the base word is 121 bits. A 10-bit first slot makes it 129
       bits, one more than the pair of 256x64 macros holds, so either bit 32 of a replayed record's
       completion or the beat bit of record 7, whose second slot is then never freed, is lost
     - high
     - The flag leaves the word for a 256-flop vector in the completion unit, written at packet close
       and read at the completion grant. The derivative's word is 128 bits (specification, section
       Long-reach derivative)
     - derivative bench ``+test=store`` (eight-record packets of two-beat records replayed, bit 32 and
       the free count checked), faults ``manifest_word_127_bits`` and ``replay_flag_entry_seven_bits``
   * - Only ``ENTRIES`` was a parameter. Making the slot width, the record field and the quiet counter
       parameters rewrites RTL that both grades and both ECO revisions build from, so release 1.2's
       layouts could change without notice
     - high
     - Parameters whose defaults give the base, every changed module listed in the specification, and
       the four released levels rebuilt from the parameterized RTL before any derivative layout
     - ``make check-release-def`` on both grades, the ECO GDS checksums and ``make
       released-equivalence`` against the RTL of release 1.2 (``runs/released_levels_unchanged.rst``)
   * - The locked bench fixes the quiet time at 1,024 cycles, a 600 ns acker and the ``borkum_rtx`` top,
       so a derivative that kept the base's quiet time passes every reused reset case, while an old ack
       1,100 ns after a core reset completes a new packet of the same sequence number
     - high
     - The derivative has its own bench top, constants package and design description, with a quiet
       time of 2,048 cycles, 256 entries and a 1,200 ns round trip
     - derivative bench ``+test=old_ack`` (fails with the base's quiet time), fault
       ``quiet_cycles_base``
   * - 960 beats in flight and about 40 ns of block latency over 256 entries need packets of about 3.9
       beats, so mixes that the base sustains fall below the port rate, and 256 is the most entries the
       requirements allow
     - medium
     - The specification states the limit, the mixes at which it binds and the ``IDLE_CLOSE`` setting
       (3 or more) that keeps fresh packets above it
     - derivative bench ``+test=short_packets`` (two-beat packets reach 105.98 Gb/s against the bound of
       105.7 Gb/s; three-beat packets stop at 139.52 Gb/s, below the window's bound, held by the read
       admission as run ``lr_short_packet_rate`` found, which revision 3 mends)
   * - With the registers unchanged the derivative reads the base's ID 0x52545801, so driver software
       cannot tell that it needs the longer quiet time, drain bound and timeout settings
     - medium
     - The ID value is a parameter of the top with the base's value as default, and the derivative
       reads 0x52545881
     - derivative bench ``+test=ring``, fault ``id_base_value``

Derivative closure
------------------

The first pass of the derivative (run ``lr_first_pass``) was read for what it left open, and each finding
was fixed at its cause in run ``lr_closure`` (``runs/lr_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Each SRAM clock buffer hangs on the input net of the nearest register leaf, which reaches up to
       64 um into the store's channels, so the store's clock pins arrive 20 to 50 ps after the
       registers at SS and 886 hold buffers stand on SRAM inputs
     - medium
     - Each SRAM clock buffer is moved to the net on the path from its leaf to the clk_core mux at which
       its pin comes nearest the registers' mean arrival. No offset is used
     - run ``lr_closure``, ``make LEVEL=lr sram-clocks``, ``clock-targets`` and ``hold-cells``
   * - Detailed placement puts store registers into the soft-blocked write part of the store's pin
       channels, where no spare group may stand, so 71 registers have no group within 20 um
     - medium
     - Groups may stand where the blockage is soft, and the reach check judges channel registers of
       the derivative
     - run ``lr_closure``, ``make LEVEL=lr spare-reach``, bad case ``tests/cases/spare_reach_lr``
   * - Only three groups of each smaller domain follow its registers, so a clk_hif register lies
       112.7 um from the nearest clk_hif spare flop
     - low
     - Every clk_hif and clk_ring register gets a spare flop of its clock within 20 um, the nearest
       clk_core group changing clock where one is within reach
     - run ``lr_closure``, ``make LEVEL=lr spare-reach`` (flop reach per domain)
   * - The derivative's functional SDC repeats the base's but for its scan ports, so a change to one
       can miss the other
     - low
     - One SDC for both levels takes the chain count from the width of ``scan_in``
     - ``make check-sdc-unchanged`` on both grades and the derivative (``runs/sdc_single_source.rst``)
   * - The first-pass record said that no row stood in ``signoff/pending``, and its drop picture cut
       the macro table at the eighth of fourteen macros
     - low
     - The record is corrected, and the drawing script makes the picture taller for a long legend
     - drop picture of run ``lr_first_pass`` drawn again from its sign-off run
   * - A layout change that is judged only by the flow's own timing can leave a sign-off check
       failing
     - medium
     - Every layout run of the derivative that changes the layout gets its whole sign-off once it
       looks closed
     - whole sign-off of run ``lr_closure``, and the release run of 1.3

Release 1.4 review: read admission revision 3
---------------------------------------------

Revision 3 of the read admission was worked through the released design (the packer's admission and
its specification, the short-packet run, the metal-only ECO of revision 2 and the spare records) in
operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The new rule must admit a read with ``waiting_q`` at 2, three empty slots and the packet closed,
       where the released bound compares ``waiting_q`` directly, so the change enters the cone from
       ``waiting_q`` into ``fresh_ready``. In the 1.1 GHz grade that endpoint is the worst (+58.7 ps in
       the flow, +51.0 ps in the loop report), a mapped spare gate cost 43 to 45 ps at SS in revision 2,
       and mapping lost a further 19.4 ps against the proof before mapping
     - medium
     - The budget is the path from the loop registers into ``fresh_ready`` at each level's period, with
       the mapping allowance. The second count is kept off that path in a register of its own
       (``fresh_more``), and a level that no metal-only form fits takes a functional ECO of new cells
     - each revision's timing before mapping and its ECO record in run ``admission_r3``
   * - With ``waiting_q`` at 3, an open packet at fill 2, an idle close of 2, a one-beat record in slot
       c-3 and three empty slots, a 32-byte record leaves 2 granules, flushed at c+2 with a tail flit at
       c+3, and the new take meets ``waiting_q`` 2. A 24-byte record ends on the flit boundary, and the
       take meets 1. A test of only what the released bound reads cannot tell the two apart, and a rule
       that credits the empty slots as in the second case admits a two-beat read in the first that is
       then taken late
     - high
     - The enumeration covers every state that decides the true count, against a cycle model of the
       flit queue, and is seen to fail on two bad rules
     - ``make test-admission`` (``tests/unit/admission/flit_room.c``: the four slots' kinds and granule
       counts 2 to 16, may-close flags, open packet, fill, age, idle age, the four delayed idle-close
       settings and ``waiting_q``), its bad rules with one flit less and with the packet taken as
       closed after a pair without an idle close of 0, and ``make test-admission-recount``
   * - The proof before mapping stopped on every flop of the spare mix, and the rehearsal, the only
       change with a spare flop, had been judged by the frozen check alone, so a form that registers a
       term in a spare flop could not be proved before mapping
     - medium
     - The proof before mapping adds the spare flop's cell (QN output only) beside the register that its
       D names, on that register's clock leaf. The rehearsal is proved equal first, and each flop of a
       change bears the name of its RTL register in the proof
     - ``make eco-rehearsal-premap``, ``make test-eco-pairing`` and ``flop_names.tsv`` (run
       ``eco_spare_flop``)
   * - At the 1.1 GHz grade's bench period of 0.908 ns the released rule sends a 64-byte packet every
       4.5 core cycles, about 125 Gb/s, above a goal of 121 Gb/s derived at 1.0 ns, so the two-beat case
       passes without the fix. For three-beat packets the egress is faster than the ingress at that
       period
     - medium
     - Goals are derived per level at its bench period from its egress, window and ingress bounds, and
       each mix's case counts the read slots held by the flit room while the flit queue had room, which
       must be zero
     - the ``short_packets`` runs of both benches in ``make eco-bench``, whose monitor of held slots fails
       each on the released RTL, and the goals of ``signoff/grades/g1000.r3.toml``, ``g1100.r3.toml`` and
       ``signoff/borkum_rtx_lr_r3.toml`` on their figures
   * - The derivative's window gives 256 x 2 x 256 bit / 1,240 ns = 105.7 Gb/s for two-beat packets, and
       the released RTL reached 105.98 Gb/s with every held slot held by the entries, so a goal of
       106 Gb/s fails on either rule
     - low
     - The goal is 95% of the window bound, 100.4 Gb/s, and the case checks that the entries term holds
       the read slots
     - the derivative's two-beat case in ``short_packets``, goal 100.4 Gb/s, with the check of
       ``make eco-bench``'s monitor that the entries term held read slots
   * - Revision 3's mutant draw left 25 of 30 caught in every revision (bar 85%): survivors 0, 2, 8, 23
       and 27 in the grades, 29 in place of 2 in the derivative
     - medium
     - Better tests in the revision's bench patch: pairs at both alignments in every slot group of the
       base's store, each fill followed by a free count (survivor 2, which changes slot 202 alone), and an
       empty NACK in a full window counted in ``ACK_DROPPED`` (survivor 29). Survivors 0, 8, 23 and 27
       stay listed with their reasons; the design is unchanged
     - ``store_pair_alignment`` and ``renack_full_window`` in sign-off's mutant check, ``make
       eco-mutants`` and ``runs/mutant_survivors.rst`` (run ``r3_mutant_tests``)
   * - An ``IDLE_CLOSE`` written below the idle count of a waiting fresh packet is never met, because the
       count stops at 15 and the packer closed on equality: one record sent 2 to 12 ns after the write's
       request stays unsent and uncompleted until another record or a higher setting comes
     - high
     - The packer and the read admission's second count close on a count at or above the setting. The
       flit-room model takes the same rule and holds both counts for settings 0, 1, 2, 5 and idle ages
       0, 1, 2, 6
     - ``idle_close_lowered`` in the mixed run, which fails with the equality
       (``tests/cases/mends/idle_close_equal.patch``, ``make bench-mends``), and ``make test-admission``
   * - A host-interface reset alone cleared both pointers of the completion FIFO, so completions pushed
       and not yet taken, and the one in the port register, were lost: at a reset 13 ns after an ack, RSN
       625 to 629 never completed, although the records had been delivered
     - high
     - The FIFO is cleared only when a core reset takes part in the handshake. The core side sees the
       count of completions taken by the host, and the read pointer falls back to it when the hif side
       stops, so a completion in the port register is offered again and none leaves twice
     - ``hif_reset_completions`` in the resets run, with ``cpl_ready`` held low before every other reset,
       which fails with either half of the mend taken back (``tests/cases/mends/cpl_fifo_clear.patch``,
       ``cpl_port_register.patch``)
   * - At a 600 ns round trip records of random length from 8 to 64 bytes lost up to 0.34% of the port
       rate, and 64-byte records fell short once the ack came 1 ns later: about 500 of the 512 slots hold
       records, and the allocator held two idle single candidates under two-beat traffic and stalled a
       read that lacked a candidate of the other kind
     - medium
     - One single candidate against two pairs, and ``alloc_ok`` waits only for a candidate of the head
       record's kind
     - ``workload_rate_64`` and ``workload_rate_mixed`` in the workload run, which fail with the
       allocator of release 1.4 (``tests/cases/mends/slot_alloc_two_singles.patch``)
   * - The derivative's trunks run on M6 and M7, but the trunk rule doubled width and spacing on M5 and
       M6 only and the tree was planned with M5's resistance, so every M7 trunk segment had the default
       width and spacing
     - medium
     - The rule's layers and the planning layer are taken from ``CLOCK_LAYERS``; the base's commands are
       unchanged
     - ``make check-clock-trunks`` on each routed layout, which fails release 1.3's derivative and
       ``tests/cases/clock_trunks/rule_m5_m6.def``
