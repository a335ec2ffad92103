Testbench
---------

The top-level testbench ``borkum_rtx_tb`` drives the block only through its ports and checks every rule of
the interface document that can be observed there. The design is instantiated once as ``dut`` with its
default parameters. A host model sends records and takes completions on the west edge, a fabric model
receives packets, returns credits and sends acks on the east edge, and a ring model reaches the registers
on the north edge. A scoreboard follows every record from the host to its completion. The bench files
``tb/*.sv`` are locked, so the cases and constants that the design has gained since are kept in
``tb/bench.patch``. ``make bench-design`` applies it to a copy of the bench and the RTL
(``build/bench/src``) and writes the design description that sign-off reads (``build/bench/design.json``).
The bench is built by Verilator (``--binary --timing``) from that copy with the macro models, and runs
from the repository root. Each run is selected by ``+test=NAME`` and ``+seed=N``, and passes when its last
line is ``BENCH PASS``. A failure prints ``ERROR`` lines, ``BENCH FAIL`` and an ``$error``.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``borkum_rtx_tb``
     - Clocks, the design, test selection, watchdog
   * - ``rtx_tb_pkg``
     - Block constants, register map, CRC-32, record generator, ack and ring word formats
   * - ``rtx_tb_source``
     - Host record source on ``rec_*``, with fixed, listed, ranged or mixed lengths and gaps
   * - ``rtx_tb_sink``
     - Host completion sink on ``cpl_*``, with ``cpl_ready`` held, random or high
   * - ``rtx_tb_receiver``
     - Fabric receiver: parses each packet as a receiver does, checks its format and CRC, returns credits
       and counts them
   * - ``rtx_tb_acker``
     - Fabric acks after a round trip, with losses, NACKs, duplicate, late and stale acks and gaps
   * - ``rtx_tb_scoreboard``
     - State of every record, packet and ack, and the checks on packets and completions
   * - ``rtx_tb_ring``
     - Ring requests and the check of every ring slot
   * - ``rtx_tb_control``
     - Resets, the resume protocol, the drain at the end of a run and the register checks
   * - ``rtx_tb_traffic``, ``rtx_tb_loss``, ``rtx_tb_resets``
     - The runs

``clk_core`` has the period given by ``+period_ns`` (1.0 ns), ``clk_hif`` 1.25 ns, ``clk_ring`` and
``scan_clk`` 10 ns. The clocks start at offsets so that no two edges meet. ``scan_en`` and ``scan_in``
are held at 0, and ``scan_mode`` is 0 except in the shift-mode part of ``+test=scan``. There the three
functional clocks stop low, ``scan_mode`` rises while ``scan_clk`` is low, and the bench's own models are
clocked from ``scan_clk`` as every domain of the design is. Every run starts with all three resets at
their minimum length and the resume protocol, and ends with a drain in which the host stops and every
record must complete.

Checks
~~~~~~

These checks are active in every run.

* Packets: header bits 31:25 and granule 1 are 0, records are found by their length bytes, padding is 0,
  a packet holds 1 to 8 records and ends on a record boundary, and granule 7 of the last flit holds the
  CRC-32. A flit before the last one carries a record.
* Sequence numbers: the first packet after a core reset has sequence number 0 and entry 0, each number is
  used once, and the entry is the number of packets opened since the reset modulo the number of entries.
  That number is taken from the first wrap of the entry field and from the packets that open before a
  full window, which must agree and lie between 160 and 256. Packets leave in the order they close, and a
  number skipped on the wire must follow within 8 packets.
* Fresh records: each appears once, in the order the host sent it, with every granule as sent.
* Replays: a replay packet carries records of one earlier packet that was NACKed, or whose timeout had
  passed, in their order in that packet. It carries exactly the records that no accepted ack had covered,
  none that is complete, and a packet is replayed once.
* Completions: the RSN is that of an outstanding record, the sequence number is that of the packet that
  last carried the record, an accepted ack for that packet covered the record, and the replay bit matches
  the packet. Each record completes once. Completions come in the order of their acks and, within one
  ack, of their records. An offered completion holds until it is taken.
* Credits: no flit leaves without a credit. Credits returned in the quiet time are not counted.
* Resets: from the fifth cycle of a reset the ports behind it show ``rec_ready``, ``cpl_valid``,
  ``flit_valid`` and ``ack_ready`` at 0. At the end of a core reset ``rec_ready`` and ``cpl_valid`` are 0,
  no flit leaves in the quiet time, acks are taken in it, and ``rec_ready`` stays 0 until the resume.
  ``NEXT_RSN`` is 0 after a core reset, and after a host-interface reset it lies between the oldest record
  not yet seen and the next record. After a host-interface reset the records below ``NEXT_RSN`` are kept,
  sent and completed exactly once, and only the records from ``NEXT_RSN`` on are sent again, under new
  tags, as is every record that a core reset discarded. Outside ``hif_reset_completions`` the bench lets a
  record sent before a host-interface reset, or one whose ack comes within 200 ns of the reset's end, go
  without its completion. ``STATUS`` reports each reset whose domain was out of reset for part of it.
* Ring: every word not for this node leaves one cycle after it arrives. A request for this node leaves
  an empty slot, and its response comes later in an empty slot, or at once in its own slot when the node
  is busy or the core is in reset. A request cancelled by a ring reset gets no response. The bench sends
  no word in the three cycles after ``rst_ring_n`` rises, whose words are not forwarded.
* End of run: every record completes, ``PACKETS``, ``REPLAYS``, ``LEN_ERRORS`` and ``NEXT_RSN`` equal the
  bench's counts since the last core reset, ``TIMEOUTS`` and ``ACK_DROPPED`` lie in the ranges below,
  and ``STATUS`` shows no live entry and no pending replay.

The fabric model sends the ack of a packet a round trip after its last flit. A duplicate ack, an ack for a
packet already replayed and an ack outside the window count as dropped. An ack that covers new records is
dropped exactly when no completion comes of it. A NACK that covers nothing new marks the packet and is not
counted, and acks taken in the quiet time are not counted. Such a NACK is counted as possibly dropped only
when a replay pick may have taken the packet first, which needs an earlier NACK or a timeout that may
have passed. ``ACK_DROPPED`` is checked exactly in the runs without such NACKs.

``TIMEOUTS`` counts a packet once, when its timeout marks it. A packet that a NACK has already marked, or
whose records are all acknowledged, is not counted, so a packet can be counted only while it is
unsettled. Every packet replayed without a NACK sets the low end of the range. Any other packet may add
one if its age, from the latest host transfer of its records (a packet cannot close earlier) to the ack
that settled it plus 16 cycles, reaches ``((TIMEOUT - 1) * tick - 8)`` cycles for the shortest
``TIMEOUT`` and tick in force in that time. The named cases below with a stated ``TIMEOUTS`` rise check
it exactly.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Plusargs
     - Contents
     - Simulated
   * - ``+test=workload``
     - 32-byte records at full rate against a 600 ns round trip. Prints ``FIGURE ingress_gbps`` over
       1,600 ``clk_hif`` cycles after 2 µs of warm-up, then runs the NACK and ack stall cases. It is also
       the activity run for power
     - 12 µs
   * - ``+test=mixed``
     - The model's vectors, the ``IDLE_CLOSE`` cases and the lowered settings, then lengths 8, 12, 32, 36,
       64 and 8 to 64 with gaps on ``rec_valid``, random ``cpl_ready``, credit return delays and stalls, a
       spread round trip, ack gaps and four ``IDLE_CLOSE`` settings
     - 11 µs (release 1.4)
   * - ``+test=loss``
     - Lost packets, NACKs with and without records, partial acks, duplicate, late and stale acks, lost
       replays and timeouts, then the race sweeps, the release sweep, an ack for an open packet and the
       timeout settings
     - 32 µs
   * - ``+test=cplstall``
     - ``cpl_ready`` held low under back-to-back acks of 8-record packets mixed with dropped acks, a run
       of dropped acks, then ``cpl_ready`` mostly low under traffic
     - 10 µs
   * - ``+test=window``
     - The window filled six times with one-record packets, each followed by one of the window cases
     - 25 µs
   * - ``+test=resets``
     - Each reset alone in traffic at its minimum length and at each cycle offset of a two-beat record,
       accesses in the first cycle after each reset, the resets together and overlapping, and the resume
       protocol after each, then six host-interface resets with completions queued
     - 24 µs (release 1.4)
   * - ``+test=ring``
     - Reset values, reads and writes, read-only, write-only and unknown addresses, a busy node, traffic
       with counter checks, and accesses during a core reset, with half the ring slots carrying words for
       other nodes
     - 11 µs
   * - ``+test=latency``
     - 8, 12, 36 and 64-byte records back to back and in a mixed list, with the latency bound checked on
       each and the largest latency printed as ``FIGURE latency_max_ns``, then the completion rate of
       8-byte records
     - 6 µs
   * - ``+test=store``
     - The capacity with every ack held, the store fragmented by held records with every other slot freed,
       two-beat records into it and replays of the held records, twice with either half freed, mixed
       traffic with losses and partial NACKs on a short timeout, pairs of both alignments swept through
       the store, and the capacity again, then the store filled with pairs at each alignment
     - 13 µs (release 1.4)
   * - ``+test=scan``
     - Traffic in functional mode, then shift mode with ``scan_en`` at 0: ring words for other nodes,
       register accesses, records, packets, acks and completions on ``scan_clk`` alone, then functional
       mode again
     - 8 µs
   * - ``+test=short_packets``
     - Packets of two and of three beats with ``IDLE_CLOSE`` 0 behind a backlog, with the rate of each
       printed as a figure
     -

Every run takes a ``+seed``, which sets the bench's own random generators. The first ten runs together
took about 4 s of wall time on the RTL of release 1.4, one after another.

The latency of a fresh record runs from the ``clk_hif`` edge that takes its last beat to the ``clk_core``
edge that samples its first granule on ``flit_data``. Its bound in the interface document is one
``clk_hif`` cycle for the regfile write and the record count, up to one ``clk_core`` cycle of phase, three
cycles for the second synchronizer stage, the count decode and the read controller's availability flag,
the record's FIFO wait, the read cycle, the eight stages to the east port register and the sampling edge,
that is 14 cycles past the wait. The latency run holds its own records to 16.5 ns, which its traffic
meets with waits of at most 2 cycles, and this figure is no bound for other traffic. The grade's bench
case (``tests/grade/rtx_grade_latency.sv``) checks the bound of the interface document on every record
of every run. It stops at a NACK, a replay flit, a reset or a credit count below 2 and starts again after
the next core reset, and it takes the FIFO wait of each record from the read controller, since no port
shows it.

Named cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Case
     - Run
     - Check
   * - ``workload_rate``
     - workload
     - 32-byte records take one beat per ``clk_hif`` cycle (204.8 Gb/s) with the egress at 90%
   * - ``nack_full_rate``
     - workload
     - With one record of every eighth packet NACKed, ingress still takes one beat per cycle
   * - ``store_fill_recovery``
     - workload
     - After a 50 ns ack stall fills the store, ingress is back to one beat per cycle within 1 µs
   * - ``directed_vectors``
     - mixed
     - Flits and completions of single-record packets, lengths 3 to 200 and a replay, equal those of
       ``model/rtx_model.py`` (``tests/cases``), and ``LEN_ERRORS`` is 2
   * - ``idle_close``
     - mixed
     - Eight records 8.75 ns apart form one packet with ``IDLE_CLOSE`` 15 and eight with 2
   * - ``idle_close_lowered``
     - mixed
     - ``IDLE_CLOSE`` is lowered from 15 to 0 to 4 while the packet of a lone record waits, the record
       following the write's request by 0 to 15 ns so that the packet has waited 1 to 14 cycles when the
       setting lands. The packet must end within 200 ns of the record
   * - ``ack_queue_bound``
     - cplstall
     - With ``cpl_ready`` low under back-to-back acks, ``ack_ready`` falls and no completion of an accepted
       ack is lost or repeated
   * - ``ack_ready_two_places``
     - cplstall
     - With ``cpl_ready`` low, 64 acks outside the window are all taken, because a dropped ack gives its
       place back
   * - ``replay_race``
     - loss
     - A NACK for record 2 of an 8-record packet, then an ack for records 3 to 7 0 to 15 cycles later,
       across the pick and the hand-over: each record completes once, the replay holds exactly the records
       left, ``ACK_DROPPED`` counts exactly the acks that came after the pick, and ``TIMEOUTS`` (off)
       does not rise
   * - ``replay_ack_race``
     - loss
     - The same with the second ack covering every record left, so that an ack before the pick leaves no
       replay at all
   * - ``replay_tail_release``
     - loss
     - A packet alone in the window is NACKed at 32 successive cycle offsets against a ``STATUS`` read,
       each pass starting at the same phase of ``clk_core`` against ``clk_ring``. Exactly two consecutive
       offsets read two live entries, because the replay is live from the cycle after the pick's result
       cycle and the NACKed packet until the end of the cycle after the replay's manifest read is
       granted, which with no close competing is the first cycle after the result cycle
   * - ``ack_open_packet``
     - loss
     - An ack for a packet whose first flit has left but which has not closed is dropped and counted
   * - ``tick_div_zero``
     - loss
     - With ``TICK_DIV`` 0 (taken as 8) and ``TIMEOUT`` 40, six lost packets are each replayed within 320
       cycles and one scan of the entries, and ``TIMEOUTS`` rises by 6
   * - ``timeout_off``
     - loss
     - With ``TIMEOUT`` 0, a lost packet is not replayed until it is NACKed, and ``TIMEOUTS`` does not
       rise
   * - ``full_window_deadlock``
     - window
     - Every entry live, the tail lost and the sixth packet NACKed: no fresh packet opens, ``STATUS`` shows
       the live entries and a pending replay, the tail times out and everything completes. ``TIMEOUTS``
       rises by 1, because the NACKed packet is still marked when its own timeout passes
   * - ``replay_window_full_tail_lost``
     - window
     - Every entry live and the tail, holding four records, NACKed for two of them while its completions
       wait behind held ``cpl_ready``: the tail is taken over and every record completes once
   * - ``entry_reuse_manifest``
     - window
     - In a full window the tail entries are freed one at a time and reused at once, with NACK replays
       reading the manifest, and every completion names the right record
   * - ``entry_reuse_owed_read``
     - window
     - The same with ``cpl_ready`` held low, so that freed entries still owe their completion reads
   * - ``replay_fresh_entry_race``
     - window
     - In a full window each freed entry is wanted by a fresh packet and by the pick of a NACKed packet
       0 to 7 cycles apart
   * - ``timeout_every_entry``
     - window
     - Every entry holds a lost one-record packet. Each times out and is replayed once, and ``TIMEOUTS``
       rises by exactly the number of entries
   * - ``store_fragment``
     - store
     - 336 one-beat records held by lost packets, every other one freed by a partial ack, so that no two
       neighbouring slots below the held block are free. 24 two-beat records follow, then every held
       record is NACKed and must come back intact. Run once with each half freed, since the slot of the
       first held record is not known
   * - ``store_capacity``, ``store_pair_sweep``, ``store_free_count``
     - store
     - With every ack held, one-beat records at full rate until ``rec_ready`` has stayed low for 400
       cycles: the beats taken must be at least the 512 slots. After the other store cases, pairs of
       both alignments (64, 64 and 32-byte records) pass through the store at the 600 ns round trip, and
       the beats taken with every ack held are counted again and must be the same, so a slot that any
       case left in use shows as one beat less
   * - ``store_pair_alignment`` 0 and 1, ``store_free_count`` 0 and 1
     - store
     - From the empty store, with every ack held and records six cycles apart so that the lowest free
       slot is taken, two-beat records alone fill slots 2i and 2i + 1 of each group of 16 (0), and one
       one-beat record, seven two-beat records and one one-beat record in turn fill slots 2i + 1 and
       2i + 2 (1). Every pair is then freed, and the count after each fill must equal the count before
       the fills
   * - ``shift_mode``
     - scan
     - With the functional clocks stopped and ``scan_mode`` at 1, every ring word for another node leaves
       one ``scan_clk`` cycle after it arrives, ``ID`` and ``IDLE_CLOSE`` are read and written, and 80
       records of mixed lengths are sent, packed, acknowledged and completed, with the counters checked
       exactly
   * - ``latency_bound``
     - latency
     - Every record's latency is within 16.5 ns
   * - ``completion_rate``
     - latency
     - 8-byte records at full rate with ``cpl_ready`` high give one completion per ``clk_hif`` cycle
   * - ``hif_reset_mid_record``
     - resets
     - ``rst_hif_n`` alone at offsets 0 to 5 cycles after the first beat of a two-beat record
   * - ``hif_reset_completions``
     - resets
     - Six host-interface resets at full rate with every packet acknowledged, in odd rounds with
       ``cpl_ready`` held low before the reset, so that a completion waits in the port register and more
       in the completion FIFO. Every record below ``NEXT_RSN`` must complete exactly once
   * - ``core_reset_mid_record``
     - resets
     - ``rst_core_n`` alone at offsets 0 to 5, with an old ack, credit pulses and a ring request in the
       first cycles after it
   * - ``reset_quiet_old_ack``
     - resets
     - An ack for a packet sent before a core reset, offered in the quiet time, is taken and dropped and
       makes no completion
   * - ``old_ack_after_core_reset``
     - resets
     - Two acks for packets sent before a core reset, after its quiet time and before any new packet, are
       dropped and counted
   * - ``ring_reset_first_cycle``
     - resets
     - ``rst_ring_n`` during a read cancels it, a read taken at the fourth edge after the reset is served,
       and the registers keep their values
   * - ``resets_together``, ``hif_reset_inside_core_reset``, ``core_reset_inside_hif_reset``
     - resets
     - Overlapping resets, each followed by the resume protocol
   * - ``ring_busy``
     - ring
     - A request in the slot after another gets an error at once, the first is served
   * - ``ring_during_core_reset``
     - ring
     - Requests during a core reset get an error at once, one in flight at its start is answered
   * - ``two_beat_packets``, ``three_beat_packets``
     - short_packets
     - With ``IDLE_CLOSE`` 0 behind a backlog, 64-byte records, and 32-byte and 64-byte records in turn,
       each measured over 8,000 ``clk_hif`` cycles and printed as ``FIGURE two_beat_packets_gbps`` and
       ``FIGURE three_beat_packets_gbps``. Packets must average 2 and 3 beats within 0.05, and the rate
       must not pass the bound of a full window over the round trip alone (ENTRIES packets in 600 ns).
       The sign-off configuration of each level sets the goals of section Rates of short packets

Mutants
~~~~~~~

The sign-off draw on the RTL of release 1.0 left four survivors, three of the 30 mutants over all
modules and one of the 20 in control logic (run ``release_probe``: 27 of 30 and 19 of 20 caught). Each
changes no port under any input that the interface allows, for the reason given below, so no test was
written for it. Every run of the testbench of that release with seeds 21 to 23 and a random start passed
on each of them (run ``mutant_seed_sweep``, 30 runs per mutant).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place
     - Reason
   * - 8
     - ``rtl/rtx_retx_sched.sv:270``, the core reset of the store read request
     - The request is loaded from ``fetch_start || second_beat_q``, and both are 0 from the second cycle
       of a core reset. The mutant can therefore issue one store read in the second cycle of the
       reset, whose data register is not loaded because ``read_pending_q`` is held in reset. The read
       changes no bank and delays no write, because ``beat_valid`` and the write queue are cleared on
       the same edge. The synchronized reset lasts at least 32 cycles at its minimum length, so only a
       reset pulse of one cycle, which the interface forbids, could show it.
   * - 23
     - ``rtl/rtx_link_reset_core.sv:91``, the ingress FIFO's report of a host-interface reset
     - The top ORs this report with the completion FIFO's own, which is made the same way, and with
       the synchronized host-interface reset level. The report follows ``hif_req`` through three flops,
       and ``hif_req`` rises one ``clk_hif`` cycle after the reset that the level shows through two. The
       level is therefore already 1 when the report rises, and stays 1 for the rest of the reset, at
       least 32 ``clk_hif`` cycles. A later report needs a new ``hif_req``, which only a new
       host-interface reset raises.
   * - 26
     - ``rtl/rtx_clock_gate.sv:8``, the ack-table gate of entries 128 to 143 held open
     - In a cycle with no ack, retire, mark or close selecting an entry its next bitmap and pending bit
       equal its present ones (a pending entry always has records left), and its close tick loads only
       on a close. The extra edges reload the same values, which costs only power.
   * - 109
     - ``rtl/rtx_link_reset_core.sv:71``, the settle count of the ingress FIFO's core-side reset link
     - The count goes from 0 to 3, so the core side passes from ``LINK_SETTLE`` to ``LINK_RUN`` after
       two cycles instead of four. ``settle_q`` has no other reader, both states leave for
       ``LINK_HALT`` on the same condition and count alike for ``hif_reset_seen``, so only ``run`` in
       the third and fourth cycles of ``LINK_SETTLE`` differs. ``run`` enables only ``fresh_rd``, which
       also needs ``available_q``. The core enters ``LINK_SETTLE`` after the synchronized ``hif_req``
       is 0, the host side clears its record count no later than the edge on which it drops
       ``hif_req``, and the core's read count is 0 from ``LINK_ACKED``, so ``available_q`` is 0 from
       the second cycle of ``LINK_SETTLE``. A new record is counted only in ``LINK_RUN`` of the host
       side, which needs ``core_ack`` to have fallen, and ``core_ack`` falls on the edge that enters
       ``LINK_SETTLE``. The count then passes two synchronizer flops, ``record_bin_q`` and
       ``available_q``, so ``available_q`` rises in the fifth cycle of ``LINK_SETTLE`` at the earliest,
       when the unmutated link is in ``LINK_RUN`` as well.

Each survivor is also compared with the RTL by the equivalence check (``make equivalence-mutant
MUTANT=N``). The mutant is the RTL with ``tests/cases/mutants/N.patch`` applied, synthesized as the block
is, and the reference is written from the RTL as for ``make equivalence``. The comparison assumes that
all three resets are held low with ``scan_mode`` at 0 for 40 ticks of the checker, that ``scan_en`` is 0
throughout, and nothing else. Every other input is free after the first reset, so later resets may be
of any length. The macros are compared at their pins, glitches on clocks and resets are not looked for,
and an unknown value of the reference may take any value.

The check decides both ways on this design. It proves the synthesized netlist of the RTL equal under
the same assumptions in 17 s (run ``mutant_eq_identity``) and finds
``tests/cases/mutants/flit_valid_reset.patch`` different at ``flit_valid`` in 125 s (run
``test_equivalence_mutant``). For a survivor it has to relate registers that hold different values in
the two designs, and it found no such relation within its budget.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Mutant
     - Outcome of the equivalence check
     - Status
   * - 8
     - Different at a macro pin, not at a port: ``ce_in`` of ``u_store.u_bank0_lo.u_mem``, which the
       extra read drives, after 99 s (run ``mutant_eq_8``). With the four store banks
       replaced by their models, so that no store bank pin is compared, undecided after 1,606 s (run
       ``mutant_eq_8_banks``) and, with the banks synthesized with the mutant, after 1,654 s (run
       ``mutant_eq_8_banks_hints``)
     - Shown neither way
   * - 23
     - Undecided after 1,479 s (run ``mutant_eq_23``)
     - Shown neither way
   * - 26
     - Undecided after 1,457 s (run ``mutant_eq_26``), and for the ack table alone after 441 s (run
       ``mutant_unit_26``) and with its clock gates read as enables after 649 s (run
       ``mutant_unit_26_enables``)
     - Shown neither way
   * - 109
     - Undecided after 1,479 s (run ``mutant_eq_109``), and for the ingress FIFO alone after 418 s (run
       ``mutant_unit_109``). With a budget of 2,400 s the search for the ingress FIFO ended undecided
       after 858 s without using it up (run ``mutant_unit_109_long``)
     - Shown neither way

No survivor is shown either way, so the reasons above are arguments and not proofs, and the four
survivors remain weaknesses of the testbench. The runs are recorded in the run record Mutant survivors.

Two survivors of the draw on the read admission's RTL are answered by cases of the store and window runs.
Survivor 2 of the grades' draw leaves slot 202 in use after the pair at slots 201 and 202 is freed, which
``store_free_count`` 1 sees. Survivor 29 of the derivative's draw does not count a NACK that clears
nothing as dropped while ack-table entry 195 holds records, which ``renack_full_window`` sees.
``make bench-mutants`` applies each listed survivor (``tests/cases/mutants/survivors.txt``, and
``survivors_lr.txt`` with ``LEVEL=lr``) to a copy of the RTL and fails unless its run fails with an error
of the bench. ``make bench-mends`` does the same with each mend of the RTL taken back
(``tests/cases/mends``): the idle close that compares for equality must fail ``idle_close_lowered``, and a
completion FIFO that a host-interface reset alone empties, or whose port register's entry is lost in such
a reset, must fail ``hif_reset_completions``.

Long-reach bench
~~~~~~~~~~~~~~~~

``borkum_rtx_lr`` has its own bench top ``borkum_rtx_lr_tb`` and constants package (``tb/lr/``), listed in
its design description ``design_lr.json``. The package keeps the name ``rtx_tb_pkg``, so that the other
modules above are reused unchanged, and gives the derivative's values: 256 entries, 1,024 slots, a quiet
time of 2,048 cycles, a 1,200 ns round trip and ID 0x52545884. The base's package keeps the base's values
and its 600 ns round trip, so a derivative with the base's quiet time would pass the base's bench. The
derivative's bench is built from the same patched copy as the base's, so its mixed and resets runs hold
``idle_close_lowered`` and ``hif_reset_completions``. The runs of the derivative that differ from the
base's are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - Contents
   * - ``+test=workload``
     - 32-byte records at full rate against the 1,200 ns round trip, printing ``FIGURE ingress_gbps``,
       then a NACK every eight packets at full rate, and a 100 ns ack stall that fills the store once
   * - ``+test=short_packets``
     - The base's two mixes at 256 entries against the 1,200 ns round trip. The window binds the
       two-beat mix, and that case also checks that it does: at least 95% of the window's bound,
       ``rec_ready`` low at times and at least 252 entries live
   * - ``+test=old_ack``
     - A core reset in traffic and two old acks taken 2,018 ns after it, just inside the drain bound.
       They must complete nothing, and the new packet of the old sequence number must wait for its own
       ack. With the base's quiet time of 1,024 cycles the case fails
   * - ``+test=store``
     - The whole store of 1,024 slots and 60 FIFO places held, eight-record packets of two-beat records
       replayed at five store positions with completion bit 32 checked, fragmentation passes, a sweep of
       two-beat pairs through the whole store, and the free count checked before and after
   * - ``+test=window``
     - The base's window cases at 256 entries, with ``TIMEOUT`` 63 so that the timeout does not expire
       while 256 entries are filled. In ``renack_full_window`` two packets of a full window are
       acknowledged in full and then NACKed with an empty mask while the tail holds the window, and
       ``ACK_DROPPED`` must rise by exactly 2
   * - ``+test=ring``
     - The base's ring run, with ``ID`` read as 0x52545884

The other runs (mixed, latency, cplstall, loss, resets, scan) are the base's, at the derivative's sizes.
Seven mutants of the logic that the derivative changes are listed as faults in its sign-off
configuration, each of which its bench must catch.

Debugging
~~~~~~~~~

``+trace_from_ns=T0 +trace_to_ns=T1`` prints every record taken, packet, flit with the bench's credit
count, ack and completion in that window. ``+watchdog_ns=T`` sets the watchdog, 60 µs by default.
``+corrupt_flit=N`` inverts one payload bit of the N-th flit as the bench receives it, so that the
packet checks can be seen to fail.
