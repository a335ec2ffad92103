Ack side
--------

The ack side keeps one entry per outstanding packet, applies the fabric's selective acks to it,
replays the records that were lost, and sends one completion per record to the host. It consists
of the ack table (``rtx_ack_table``), the ack unit (``rtx_ack_unit``), the timeout scan
(``rtx_timeout``), the retransmit scheduler (``rtx_retx_sched``), the completion unit
(``rtx_completion``) and the manifest (``rtx_manifest``). Every register is clocked by
``clk_core_g`` and reset by the synchronous core reset.

Ack table
~~~~~~~~~

The table holds ENTRIES entries (160 to 256, parameter ``ENTRIES``) of 16 flops each.

==============  =====  ==========================================================
field           bits   meaning
==============  =====  ==========================================================
bitmap          8      records of the packet not yet acknowledged, bit i = record i
send tick       7      tick counter value when the packet closed
replay-pending  1      the entry waits for the retransmit scheduler
==============  =====  ==========================================================

Bitmap and replay-pending are reset to zero. An entry with replay-pending set always has a nonzero
bitmap, and a free or reserved entry always has a zero bitmap. The send tick is written only at
close.

The table has four users. Each presents a binary entry number in one cycle, the table registers
the decoded select (the group of 32 entries and the entry within it) together with the broadcast
data, with one copy per group of 32 entries, and the entry is updated in the next cycle:

==========  ============================================  ================================
user        update                                        result
==========  ============================================  ================================
close       bitmap and send tick written, pending clear   ``cnt_packet``, ``cnt_replay``
retire      bitmap and pending cleared if pending set     copy of the bitmap, pick result
ack         mask bits cleared in the bitmap               cleared bits, records left
mark        pending set if records are left               ``cnt_timeout`` when newly set
==========  ============================================  ================================

Each entry computes its own next state from the registered selects, so the read-modify-write of
an ack is complete in one cycle without a bypass, also for acks to one entry in consecutive
cycles. The result of an ack (the bits it cleared) is read out by an OR over the selected entries
and registered. Every group of 16 entries has its own clock gate, enabled when any user selects
an entry of the group or during reset.

When several users select one entry in the same cycle, the update is merged in this order:

#. retire: bitmap and pending are cleared if pending was set,
#. ack: the mask is cleared from the bitmap left by the retire,
#. replay-pending: pending is kept or set (by a NACK or a mark) only if the bitmap left by the ack
   is not zero.

A close overrides all three. A close only names an entry reserved and not yet closed, whose
bitmap is zero, so an ack or mark in the same cycle finds nothing to do.

Window
~~~~~~

The window is the range of live sequence numbers from the tail (oldest live packet) to the head
(next packet to open). The table keeps the tail and head sequence numbers, the tail and head
entries and the number of live entries (0 to ENTRIES). The entry of sequence number s is
(s - tail sequence number) + tail entry, modulo ENTRIES.

Reservation. A fresh packet reserves the head when ``open_grant`` is high:

    open_grant = open_req and not core_quiet and not sched_hold and live entries < ENTRIES

A replay takes the head sequence number and entry that stand in the cycle of its pick, so a
fresh packet can never take the entry that a replay depends on. ``sched_hold`` is high for the
three cycles of a pick attempt, so the head cannot move between the check for a free entry, the
pick and the cycle after it, in which the head pointers move for the replay. Reserved entries that are not yet closed are
kept in a four-place list, and an entry in this list is never released.

Release. The tail advances by one entry in a cycle when the tail entry is live, closed, has a
zero bitmap and owes no manifest read. The zero test of the bitmap is registered for the entry
that is the tail in the next cycle, which keeps the 256:1 read out of the one-cycle advance loop.
A zero bitmap of a closed entry stays zero until the entry is released, so the registered test
can only be late by a cycle, except for a close written in the same cycle, which is excluded. An entry owes a manifest read while a completion request
for it is in the ack result stage, in the request queue or waiting for its grant, and while the
scheduler has retired it and its manifest read is not granted. The manifest samples the address
at the grant, so a later write to the entry cannot change what the read returns.

Tail pick in a full window. When all ENTRIES entries are live, a replay needs the entry that the
pick frees. A pick of the tail in a full window therefore retires the tail entry and reserves the
same entry for the replay at once: the tail and the head both advance by one in the cycle after
the pick, with fresh packets held, and the old sequence number leaves the window. The entry still owes its own manifest
read to the scheduler, and possibly completion reads queued before the pick. The scheduler waits
until the completion reads for the entry have been granted before it makes its own read, and the
replay packet can write the entry's manifest word only after its last record, which follows that
read. A completion request granted in this time computes its sequence number from the window,
which now maps the entry to the replay, so the completion unit subtracts ENTRIES for this entry.

Ack pipeline
~~~~~~~~~~~~

Cycle a is the cycle after the edge on which ``ack_valid`` and ``ack_ready`` were both high.

=====  =====================================================================================
cycle  stage
=====  =====================================================================================
a      ack port register. Sequence number checked against the window (offset from the tail
       less than the live entries), one place of the request queue taken
a+1    entry computed from the offset and the tail entry of cycle a
a+2    ``ack_apply`` with the entry, registered as per-group selects in the table
a+3    table read-modify-write
a+4    result: a request (entry, cleared bits) is pushed into the completion request queue,
       or the place is released
=====  =====================================================================================

If the tail advances in cycle a past the entry of the ack (offset 0), the ack is dropped in cycle
a+1, because the entry may be reserved and closed again before cycle a+3. A later move of the tail
needs no check. An entry freed at the end of cycle a+1 can be reserved and closed in cycle a+2 at
the earliest, and its close is written at the end of cycle a+3, where it overrides the ack, which
has read the zero bitmap.

An ack is dropped and counted in ACK_DROPPED when its sequence number is outside the window, or
when it clears no bit and leaves no entry marked. A NACK that clears nothing, on an entry with
records left, marks the entry and is not counted. An ack whose bits were already cleared, by an
earlier ack or by a retire, therefore makes no completion and frees no slot.

Quiet time. While ``core_quiet`` is high the port keeps ``ack_ready`` high and every accepted ack
is discarded in cycle a without taking a place. Discarded acks are not counted. No packet opens
in this time, so the window is empty when it ends.

``ack_ready`` counts places in the 16-place completion request queue. A place is taken in cycle a
and released in cycle a+4 if the ack pushes no request, or when the completion unit pops the
request. ``ack_ready`` is registered and high only while at least two places remain after the
current cycle. The second place is for the ack that transfers on the edge where the count is
updated.

Timeout
~~~~~~~

The tick counter advances every TICK_DIV cycles, values below 8 being taken as 8. The scan reads one
entry a cycle, in entry order. In the next cycle it computes the age (tick minus send tick, modulo
128), and an entry with records left, not yet pending, and an age of at least TIMEOUT (6 bits) is
marked. The mark reaches the table two cycles after the read and is merged as above. TIMEOUT = 0
disables the scan. The age wraps at 128 ticks, and each entry is visited every ENTRIES cycles, at
most 256 cycles or 32 ticks of 8 cycles. An entry therefore reaches its timeout at an age below
63 + 33 ticks, so no timeout is missed.

Retransmit scheduler
~~~~~~~~~~~~~~~~~~~~

The oldest pending entry is found by a rotated priority search over the pending flags, starting
at the tail entry. The first cycle finds the first pending entry of each group of 16, once among
the entries at or above the tail entry and once among all entries, and the second cycle chooses
the group. The candidate is therefore the oldest pending entry of two cycles before.

A pick takes four cycles:

=====  ===================================================================================
cycle  step
=====  ===================================================================================
p      IDLE: candidate registered, no replay packet reserved and not closed, not quiet
p+1    ARM: ``sched_hold`` high. The pick is allowed if an entry is free or the candidate is
       the tail entry. If not, the scheduler returns to IDLE
p+2    PICK: ``sched_hold`` high. The table retires the entry if it is still pending, keeps
       the bitmap and registers the head (``pick_seq``, ``pick_entry``) for the replay
p+3    RESULT: ``sched_hold`` high. The head, the live count and, for a tail pick in a full
       window, the tail move. DRAIN follows for a tail pick in a full window, READ otherwise.
       A retire that found pending clear ends the attempt
=====  ===================================================================================

An entry other than the tail is picked only while a free entry exists. The tail can always be
picked. Because retire, ack and pending meet in one table cycle, a record is either completed by
an ack or carried by the replay, never both, and no ack after the pick can complete a record that
the replay carries.

The scheduler then reads the manifest word of the retired entry and hands the records of the
copied bitmap to the packer in record order, one at a time. For each record it reads the store
(one read for a one-beat record, two reads in consecutive cycles for a two-beat record, at the
first slot and the next slot), loads the retransmit record register from ``st_rd_data`` and
offers it with ``rtx_valid``. The next record is read when the register is taken. The length is
taken from byte 0 of the first beat, limited to 8..64. ``rtx_last`` marks the last record of the
replay, and the scheduler stays busy until the table sees the replay packet closed.
``retx_pending`` is high while any entry is pending or the scheduler is not idle.

Completion unit
~~~~~~~~~~~~~~~

The request queue holds 16 requests of 16 bits (entry and cleared bits). A request is popped
into the read stage and presented to the manifest until granted. Two cycles after the grant the
manifest word is written into one of four word places, together with the cleared bits and the
sequence number of the entry, computed from the window in the cycle of the grant. A request is
popped only while a word place is free for it, counting the requests between the grant and the
word places. The head word loads one completion per cycle into the completion register, which
drives ``cq_valid`` and ``cq_data``, for its cleared records in record order. The record's slots
are freed (``free_valid``, ``free_slot``, ``free_two``) with the transfer on ``cq_valid`` and
``cq_ready``. The carry of base RSN plus offset into bits 15:3 is prepared when the word is
written. Completions of one ack come in record order and
completions of different acks in the order the acks were applied.

================  ===================================================================
completion bits   value
================  ===================================================================
[15:0]            RSN = base RSN + RSN offset of the record
[31:16]           sequence number of the packet whose ack completed the record
[32]              replay flag of the packet (manifest word bit 120, or the flag vector)
[63:33]           zero
================  ===================================================================

Manifest
~~~~~~~~

The manifest holds one word per entry in two 256x64 macros side by side. In ``borkum_rtx`` the
word is 121 bits, and bits 127:121 are written as 0.

======================  =============================================================
bits                    field
======================  =============================================================
[15:0]                  base RSN of the packet
[16+13i+8:16+13i]       first slot of record i (i = 0 to 7)
[16+13i+11:16+13i+9]    RSN offset of record i
[16+13i+12]             1 when record i takes two beats
[120]                   1 for a replay packet
======================  =============================================================

Record 0 takes bits 28:16 and record 7 bits 119:107. The long-reach derivative has a 14-bit record
field and keeps the replay flag outside the word (`Long-reach derivative`_).

The manifest has one port, shared by three users with fixed priority: packer write, retransmit
read, completion read. A grant is combinational in the cycle of the request. The macros sample
the address at the grant, the read word leaves the macros in the next cycle and is registered,
so ``mf_rd_data`` is valid two cycles after the grant with ``mf_rd_valid`` and ``mf_rd_user``
(0 for the scheduler, 1 for the completion unit).

Reset
~~~~~

The core reset clears the window (tail and head at sequence number 0 and entry 0), every bitmap
and pending flag, the request queue, the word places, the place count and the scheduler.
``ack_ready`` is low during the reset. The quiet time that follows is described above.

Counters
~~~~~~~~

===================  ==================================================
pulse                event
===================  ==================================================
``cnt_packet``       every close, fresh or replay (PACKETS)
``cnt_replay``       close of a replay packet (REPLAYS)
``cnt_timeout``      an entry newly marked by the scan (TIMEOUTS)
``cnt_ack_dropped``  an ack dropped as described above (ACK_DROPPED)
===================  ==================================================

Assertions
~~~~~~~~~~

The RTL asserts that the live entries never exceed ENTRIES, that a pending entry has records
left, that no record is both cleared by an ack and copied by a retire, that a tail pick in a full
window names the tail, that a reservation always finds a place in the list of open entries, that
every close names an open entry, that no place count exceeds 16 and no request overwrites a
queued one, and that the manifest is never written at an entry that still owes a completion read.

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/ack/run.sh`` builds the six units with stand-ins for the packer, the store and the
completion FIFO, and runs at ENTRIES = 256, 200 and 160. The stand-ins check that every record is
completed exactly once, under a packet that holds it and whose ack covered it, with the slot of
the record, that replayed records carry their stored data, and that the window is empty at the
end of each case. The cases are: acks in order, random partial acks and NACKs with host stalls,
timeouts, an ack in the cycle of the pick and during the hand-over, ``cq_ready`` held low under
back-to-back acks, a full window with the two oldest packets lost, a full window with the tail
and a later packet lost, a tail pick in a full window while the tail owes completion reads, a
repeated ack of the tail while its entry is released and taken by a packet that closes in its
opening cycle, and a core reset in mid-traffic with old acks during the quiet time.
