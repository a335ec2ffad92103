Long-reach derivative
---------------------

``borkum_rtx_lr`` is the block for a fabric with a round trip of 1,200 ns, twice the 600 ns for which
``borkum_rtx`` is sized. It is built from the same RTL body as the base with the parameters below changed,
and is a separate level at 1.0 GHz only. Its top module has the ports of ``borkum_rtx``, except that
the width of ``scan_in`` and ``scan_out`` is the derivative's chain count. Everything else in this specification
holds for the derivative unless this section states otherwise.

Parameters
~~~~~~~~~~

Both top modules include one body and differ only in their parameter defaults. The defaults of
``borkum_rtx`` give the base.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Parameter
     - ``borkum_rtx``
     - ``borkum_rtx_lr``
     - Sets
   * - ``ENTRIES``
     - 160
     - 256
     - Ack-table entries, and with them the window of the ack unit, the timeout scan, the
       scheduler, the completion unit and the packer's read admission
   * - ``SLOTS``
     - 512
     - 1,024
     - Store slots. The slot index has ``$clog2(SLOTS)`` bits (9 and 10), the record field of the
       manifest word has four more (13 and 14), and the allocator has ``SLOTS / 16`` groups (32 and 64)
   * - ``QUIET_CYCLES``
     - 1,024
     - 2,048
     - Quiet time after a core reset. The counter has ``$clog2(QUIET_CYCLES)`` bits (10 and 11)
   * - ``ID_VALUE``
     - 0x52545804
     - 0x52545884
     - Reset value of the ``ID`` register
   * - ``SCAN_CHAINS``
     - 18
     - the derivative's chain count
     - Width of ``scan_in`` and ``scan_out``

``SCAN_CHAINS`` of the derivative is set from its first synthesis, at no more than 900 flops a chain
within one clock domain, and the layout flow's chain count for the level must equal it.

Changed modules
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Change
   * - ``borkum_rtx``, ``borkum_rtx_lr``
     - Parameters above, slot nets of ``$clog2(SLOTS)`` bits and the quiet-time counter of
       ``$clog2(QUIET_CYCLES)`` bits. Both tops instantiate the body
   * - ``rtx_slot_alloc``
     - In-use vector of ``SLOTS`` bits and group summaries of ``SLOTS / 16`` groups. The group pick of
       the second search cycle chooses among 64 groups
   * - ``rtx_store``
     - A second depth of four macros in the generate block ``g_upper``, enabled by slot bit 9, and the
       depth mux on the read path
   * - ``rtx_ingress_fifo``
     - The slot fields of the core side (``alloc_slot``, ``beat_slot``) only
   * - ``rtx_fresh_queue``
     - The slot of each place
   * - ``rtx_packer``
     - Beat and retransmit slots, the record field of the manifest word, and the replay flag sent to
       the completion unit with the manifest write (``mf_wr_replay``) where the word has no room for it
   * - ``rtx_retx_sched``
     - Record fields read from the manifest word, and the store read slots
   * - ``rtx_completion``
     - Record fields read from the manifest word, ``free_slot``, and the replay flag vector
   * - ``rtx_csr``
     - The ``ID`` value

The ack table, the ack unit and the timeout scan were already built for up to 256 entries (8-bit
entry numbers, a 9-bit live count) and do not change. The manifest, the register files and the
host-interface side of the ingress FIFO, the rotator, the flit accumulator, the CRC stage, the egress,
the completion FIFO, the ring node and the clock, reset and memory wrappers are the base's RTL.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - ``borkum_rtx``
     - ``borkum_rtx_lr``
   * - Fabric round trip
     - 600 ns
     - 1,200 ns
   * - Ack-table entries
     - 160
     - 256
   * - Store slots
     - 512
     - 1,024
   * - Store
     - 16 KiB, four 256x128
     - 32 KiB, eight 256x128
   * - Macros in all
     - 10 (7,960 um2)
     - 14 (13,576 um2)
   * - Ack-table flops (16 per entry)
     - 2,560
     - 4,096
   * - In-use vector and group summaries
     - 512 and 384 flops
     - 1,024 and 768 flops
   * - Replay flag vector
     - none
     - 256 flops
   * - Synthesized cells
     - 55,430
     - 75,081
   * - Synthesized flops
     - 14,382
     - 17,374

The base's figures come from the first synthesis (run ``synthesis_entries``). The same run gave 66,465
cells and 16,122 flops at 256 entries with the 512-slot store, and the derivative adds the second half of
the in-use vector and of the group summaries, the flag vector, one bit on each slot register and the
depth mux. The derivative's figures come from its first synthesis (run ``lr_first_synthesis``). The plan
had about 68,000 cells. The synthesized count is 10% above it, mostly in the ack table's 1,680 added
flops with their read and write logic, the store's 904 (in-use vector and group summaries) and the
completion unit's 291, and the planned size is corrected to the synthesized one.

Record store
~~~~~~~~~~~~

The store holds 1,024 slots of 256 bits in two banks, each two macros wide and two macros deep. Slot
bit 0 selects the bank, bits 8:1 are the macro address and bit 9 selects the depth half.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - Slot bit 9
     - Slot bit 0
     - Data bits
   * - ``u_store/u_bank0_lo``, ``u_bank0_hi``
     - 0
     - 0
     - 127:0, 255:128
   * - ``u_store/u_bank1_lo``, ``u_bank1_hi``
     - 0
     - 1
     - 127:0, 255:128
   * - ``u_store/g_upper.u_bank0_lo``, ``u_bank0_hi``
     - 1
     - 0
     - 127:0, 255:128
   * - ``u_store/g_upper.u_bank1_lo``, ``u_bank1_hi``
     - 1
     - 1
     - 127:0, 255:128

The lower-depth instances keep the base's names. Synthesis flattens the upper ones into names that the
layout scripts find by query. An access enables only the half that its slot bit 9 picks.
A bank still has one access a cycle, so the write queue and its rule (a beat whose bank is being read
waits) are those of the base, with the bank given by slot bit 0 alone.

Read data passes the bank mux of each depth half and then a 256-bit 2:1 depth mux, selected by slot
bit 9 of the read registered in the cycle of the request, into the read register. ``st_rd_data``
therefore still follows 2 cycles after ``st_rd_req``. The depth mux lengthens the store read path into
the retransmit record register, one of the two paths that may take a clock offset on the SRAM clock
pins.

Slot allocation
^^^^^^^^^^^^^^^

The in-use vector has 1,024 bits in 64 groups of 16, and the search is the base's two-cycle search. A
pair never starts at the last slot of a group. The depth boundary at slot 512 is a group boundary, so
both beats of a two-beat record are in one depth half, and they are in different banks as in the base.

At one beat per 1.25 ns, a round trip of 1,200 ns holds 960 beats. The other 64 slots (80 ns) cover
the block's own latency from store write to store free, against 32 slots (40 ns) in the base.

Manifest word
~~~~~~~~~~~~~

A 10-bit first slot makes the record field 14 bits. Eight fields and the base RSN take the whole
128-bit word, so the replay flag leaves the word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 15:0
     - Base RSN of the packet
   * - 16 + 14\ *i* + 9 to 16 + 14\ *i*
     - First slot of record *i* (*i* = 0 to 7)
   * - 16 + 14\ *i* + 12 to 16 + 14\ *i* + 10
     - RSN offset of record *i*
   * - 16 + 14\ *i* + 13
     - 1 when record *i* takes two beats

Record 0 takes bits 29:16 and record 7 bits 127:114. The scheduler and the completion unit read the
fields at the same positions.

The replay flag is kept in a vector of ``ENTRIES`` flops (256) in the completion unit. It is written from
``mf_wr_replay`` with the packer's manifest write at the packet close, and the completion unit reads the
entry's flag in the cycle in which its manifest read is granted. The flag then follows the word through
the two read stages into the word place and is returned in completion bit 32, as in the base. A close
at an entry comes only after every completion read that the entry owes has been granted (ack side,
Window), so a flag is never replaced before the read that needs it. The scheduler does not use the flag.

Quiet time and drain bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

The quiet time must last until each ack, flit and credit of the fabric that belongs to the time before
a core reset has arrived or been dropped. A flit can leave the east port until the reset takes effect,
three cycles after ``rst_core_n`` falls, and the reset is held for at least 32 cycles. An ack of that
flit therefore arrives up to 1,200 - 32 + 3 = 1,171 ns after ``rst_core_n`` rises, before any queuing in
the fabric beyond its round trip.

The base's 1,024 cycles are too short for this fabric. Its quiet time ends 1,027 ns after the rise
(three cycles of the reset synchronizer and 1,024 cycles), so an ack that arrives between 1,027 ns and
1,171 ns after the rise finds it over. The first packet after the reset has sequence number 0 and
entry 0, so an old ack for sequence number 0 completes records of the new packet that the fabric never
delivered.

``QUIET_CYCLES`` is 2,048 in the derivative, the next power of two, which keeps the counter a plain
11-bit count. The drain bound that the NIC top must meet is 2,048 ns from the rise of ``rst_core_n``,
which leaves 877 ns for queuing beyond the round trip. Ingress after a core reset waits 1,024 ns
longer than in the base.

Timeout
~~~~~~~

The timeout scan is the base's (ack side, Timeout). It reads one entry a cycle in entry order, so each of
the 256 entries is read once every 256 cycles. The shortest tick is 8 cycles, because ``TICK_DIV`` below
8 is taken as 8, so 256 cycles are at most 32 ticks. An entry that reaches an age of ``TIMEOUT`` (63 at
most) is read within the next 32 ticks, and the age compare sees an age of at most 63 + 33 = 96, below
the wrap of the 7-bit age at 128. No timeout is missed. 256 entries are the most that the RTL and the
requirements allow, and they reach the 32-tick bound exactly, against 20 ticks at 160 entries.

The send tick is the tick count at the close and the age counts whole ticks, so the scan marks an
unacknowledged packet no earlier than (``TIMEOUT`` - 1) x tick + 1 cycles after its close. It marks it
no later than ``TIMEOUT`` x tick + ``ENTRIES`` + 3 cycles after the close, where the 3 cycles are the
scan's read, compare and mark. With the reset values (``TIMEOUT`` 32, ``TICK_DIV`` 64) and 256 entries
this is 1,985 to 2,307 ns.

A timeout must not mark a packet whose ack is still on its way. From the close, the packet's last flit
reaches the east port within 7 cycles and its ack reaches the table 3 cycles after it is accepted, so
software must keep (``TIMEOUT`` - 1) x ``TICK_DIV`` at or above 1,216 cycles (the round trip and 16
cycles), with ``TICK_DIV`` taken as at least 8. The reset values give 1,984 cycles. A shorter timeout
does not complete a record twice, because a replay retires its entry, but each early replay costs an
entry and egress bandwidth. Cycles in which the packet waits for flit credits count against the
timeout.

Sequence and record numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers and RSNs stay 16 bits. The window holds at most 256 live sequence numbers, and an ack
is applied only when its offset from the tail is below the live count. An ack for a packet that has left
the window would be applied to another packet only after the head has moved on by 65,536 - 256 = 65,280
sequence numbers. A packet holds at least one record and the packer takes at most one record a cycle, so
this takes at least 65,280 ns, more than 31 times the 2,048 ns within which the fabric must deliver or
drop what it holds.

A record holds at least one store slot from its read to its completion, so at most 1,024 RSNs are
outstanding, against 65,536. The RSN of a record is the base RSN plus its offset modulo 2\ :sup:`16`, as in
the base. The entry field of the packet header has 8 bits, which hold entries 0 to 255 exactly.
``STATUS`` bits 15:8 saturate at 255, so a full window of 256 entries reads 255.

Identifier
~~~~~~~~~~

``ID`` reads 0x52545884. Bit 7 of the revision byte marks the long-reach derivative, and bits 6:0 keep
the revision of the base. Driver software reads ``ID`` to apply the derivative's quiet time, drain bound
and timeout settings.

Window limit
~~~~~~~~~~~~

A packet holds its entry from its opening until it is acknowledged and released, which is the round trip
T\ :sub:`rt` and about 40 ns of the block's own latency T\ :sub:`blk` (assembly, egress, ack pipeline and
completion read). With ``ENTRIES`` = E packets of B beats on average, the ingress rate is limited to

.. math::

   R = \min\left(204.8,\ \frac{E \cdot B \cdot 256\ \mathrm{bit}}{T_{rt} + T_{blk}}\right)\ \mathrm{Gb/s}

which for the derivative (E = 256, T\ :sub:`rt` + T\ :sub:`blk` = 1,240 ns) is 52.85 x B Gb/s. Full rate
therefore needs packets of at least 1,240 / (1.25 x 256) = 3.875 beats on average. The base needs 3.2
(640 ns over 160 entries).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Packet mix
     - Beats a packet
     - Rate limit, ``borkum_rtx_lr``
   * - Four or more one-beat records, or two two-beat records
     - 4 or more
     - 204.8 Gb/s (port rate)
   * - Three one-beat records, or one one-beat and one two-beat record
     - 3
     - 158.6 Gb/s
   * - Two one-beat records, or one two-beat record
     - 2
     - 105.7 Gb/s
   * - One one-beat record
     - 1
     - 52.9 Gb/s

The window binds where packets average fewer than 3.875 beats. A mix of three one-beat records a packet,
which the base sustains, is limited to 158.6 Gb/s (163.8 Gb/s if the 40 ns of block latency were left out).

The table gives upper bounds. The testbench measures two mixes with ``IDLE_CLOSE`` = 0 (run
``+test=short_packets``). 64-byte records make packets of two beats, and 32-byte and 64-byte records in
turn make packets of three beats. Three one-beat records a packet cannot be formed at full offered rate,
because with ``IDLE_CLOSE`` = 0 a backlogged FIFO leaves an empty cycle only after a two-beat record, and
with a larger setting one-beat records fill packets of eight.

A packet of one 32-byte and one 64-byte record has 2 header granules, 24 record granules and the CRC
granule, so it leaves in four flits, and one flit a cycle allows a packet every 4 cycles (192 Gb/s). The
first count of the read admission (forward path, Read admission) is smaller. It counts the new record as a
two-beat record, counts a two-beat record followed by an idle close of 0 as one flit more, and counts
every empty read slot as a possible flush that drains nothing. Behind a backlog it alone would read two
packets in 6 cycles (32-byte record, 64-byte record, second beat, and again), after which the flits of the
second packet hold the bound above 1 for 5 cycles, until the queue behind the flit register is down to
one flit. Two packets of three beats every 11 cycles give 6 x 256 bit / 11 ns = 139.6 Gb/s at any window
size (run ``lr_short_packet_rate``, on the RTL of release 1.3). The second count admits these reads, so
the rate of each mix is the lower of the egress and window bounds. In the derivative the window binds both
mixes, at 158.6 Gb/s for three beats and 105.7 Gb/s for two (forward path, Rates of short packets).

A packet closes after eight records, when a replay record waits while a fresh packet is open, or after
``IDLE_CLOSE`` cycles in which the packer had no fresh record. Eight records are at least eight beats,
and replays come only with loss, so the idle close decides whether fresh packets stay above the limit.
A packet closed on idle holds the packer for at least ``IDLE_CLOSE`` + 2 cycles, its first record and
then ``IDLE_CLOSE`` + 1 cycles without one, so fresh packets open at most once every ``IDLE_CLOSE`` + 2 ns.
A packet of eight records holds the packer for at least eight cycles. A full window frees an entry
every 1,240 / 256 = 4.84 ns on average, so ``IDLE_CLOSE`` must be at least 3. Fresh packets then open at
most once every 5 ns, and no more than 1,240 / 5 = 248 entries are live from fresh traffic, at any host
rate and record mix. The reset value 4 (at most 207 entries) meets this. Lower settings can bind. With
``IDLE_CLOSE`` = 0, each two-beat record at full rate closes a packet of one record in the empty cycle that
follows it, and the rate falls to 105.7 Gb/s.

The limit holds for traffic without loss. A lost packet keeps its entry until a NACK or its timeout, a
replay packet carries the unacknowledged records of one packet only, and a waiting replay record closes the
open fresh packet. Under loss the window therefore binds at larger packets than above.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/rtx_model.py``) takes the level as a parameter, ``BASE`` or ``LONG_REACH``,
which sets the entries, the slots, the manifest word layout with or without the flag vector, the quiet time
and the ``ID`` value. ``tests/test_model.py`` runs the level-dependent tests at both levels. It checks
the sizes against the values typed in from this specification, fills the store and the window to exactly
their size, replays eight two-beat records and counts the freed slots, applies an old ack inside the round
trip after a core reset, and computes the window limit, the ``IDLE_CLOSE`` floor and the timeout bounds
given above. The model is untimed apart from the quiet time, so the rate limits are formulas there and are
measured only by the testbench.
