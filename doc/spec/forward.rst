Forward path
------------

The forward path takes records from the beat register of the ingress FIFO, writes them into the
record store, packs them with replayed records into packets and sends the packets out of the east
port. It consists of the record store (``rtx_store``), the packer (``rtx_packer`` with
``rtx_fresh_queue``, ``rtx_rotator`` and ``rtx_flit_accum``), the CRC stage (``rtx_crc``) and the
egress (``rtx_egress``). Every register is clocked by ``clk_core_g`` and reset by the synchronous
core reset.

Record path stages
~~~~~~~~~~~~~~~~~~

Cycle k is the cycle in which the ingress regfile holds the address of the first beat, that is the
cycle after ``fresh_rd``. With no replay pending and a credit available, a fresh record follows the
stages below. Its first granule is in the east port register at most 8 cycles after cycle k, and the
rest of the record follows in consecutive cycles.

======  ==========================================================================
cycle   stage
======  ==========================================================================
k       regfile read of beat 1
k+1     beat register (beat 1), regfile output carries beat 2
k+2     fresh record register, loaded with beat 1 and the regfile output, and the
        source choice with the fill count
k+3     rotator stage 1 register (rotation by 0 or 4 granules), then rotation by
        0 to 3 granules and merge
k+4     open flit register, first cycle
k+5     open flit register, second cycle (waiting for the next record)
k+6     flit register
k+7     CRC stage register, CRC inserted into granule 7 of a last flit
k+8     east port register (``flit_valid``, ``flit_last``, ``flit_data``)
======  ==========================================================================

A record whose first flit is complete at the merge skips the open flit register and reaches the
flit register in cycle k+4. A flit also waits behind at most two flits in the queue after the flit
register, and this wait overlaps the two cycles in the open flit register, so a record taken in
cycle k+2 reaches the east port register by cycle k+8. The read admission below makes every
record that is not held by a replay or a stall be taken in cycle k+2. The assertion in
``rtx_egress`` checks the bound for every fresh record that sees ``retx_pending`` low and a nonzero
credit count in every cycle from its read to the east port register.

Packet assembly
~~~~~~~~~~~~~~~

Each cycle the packer takes at most one record. The retransmit record register has priority over
the fresh record register. The choice and the fill count of the open flit (0 to 7 granules) are
decided together in one cycle. A record of n granules placed at fill f occupies positions f to
f+n-1 of a window of three flits. Both halves of the record are rotated by f within their eight
granules, and the merge selects, per granule column, between the open flit and the two rotated
halves.

The packer keeps its own copy of the state that the merge will find two cycles later (fill,
waiting cycle, and the number of complete flits queued behind the flit register). It takes a record
only if the flits that the record completes fit into the two-entry queue behind the flit register.

A packet is opened by its first record. A fresh packet is opened with ``open_req`` and the
``open_seq`` and ``open_entry`` returned with ``open_grant`` in the same cycle. A replay packet
uses ``rtx_seq`` and ``rtx_entry`` of its first record. The header takes granules 0 and 1 of the
first flit, so the first record is placed at fill 2.

A packet closes:

* with its eighth record,
* with a record that has ``rtx_last`` set,
* after ``cfg_idle_close`` cycles in which a fresh packet had no record to add (0 closes in the
  first such cycle), and at once when a lower setting finds the packet waiting longer than it,
* when a retransmit record is waiting while a fresh packet is open.

A replay packet never closes on the idle time. While it is open, no fresh record is taken. The
flit that holds the last record is marked last and carries the CRC in granule 7. If granule 7 of
that flit is used, or if that flit has already left, a tail flit with granules 0 to 6 zero follows.

A partly filled flit stays in the open flit register for at most two cycles. If no record
completes it in its second cycle, it leaves padded with zero granules. With 32-byte records at four
records every five cycles, a packet of eight records takes nine flits, so the egress carries 9 flits
in 10 cycles.

Packet close
~~~~~~~~~~~~

In the cycle after the close decision, ``close_valid`` is asserted with ``close_entry`` and
``close_bitmap`` (one bit per record, from bit 0), and ``mf_wr_req`` with ``mf_wr_entry`` and
``mf_wr_data``. The manifest word has the layout given under Manifest (ack side). For a fresh packet the
base RSN is the RSN of its first record and each record offset is its RSN minus the base. For a
replay packet the base is ``rtx_base_rsn`` and the offsets are ``rtx_rsn_offset``.

Fresh record accounting
~~~~~~~~~~~~~~~~~~~~~~~

The fresh record register is the head of a four-entry queue. A place is counted from the cycle of
``fresh_rd`` until the record is taken. ``fresh_ready`` (registered) is high while fewer than four
places are counted and the read admission allows a read. Four places are needed because a read is
taken at the earliest three cycles later. ``rtx_ready`` is high while the retransmit record
register is empty, and a record is transferred when ``rtx_valid`` and ``rtx_ready`` are both high.

Read admission
~~~~~~~~~~~~~~

A fresh record is taken in cycle k+2 only if every record read before it was taken on time, the
flit queue has room for the flits it pushes, the ack table has an entry for a packet it opens, and
the pipeline moves. A replay or a stall exempts the records in flight from the latency bound, so the
read controller keeps out every other delay by holding the read. The record then waits in the
ingress FIFO instead of the fresh record queue. The packer computes the admission in cycle c for a
read in cycle c+1 and registers it into ``fresh_ready``. A read is admitted only if all of the
conditions below hold in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Condition
     - Rule
   * - On time
     - The count of places equals the number of reads in cycles c-3 to c-1, so no record waits past
       its take
   * - Moving
     - ``egress_advance`` is 1
   * - Entries
     - ``live_count`` plus the places counted plus ``fresh_rd`` is less than ENTRIES, so every
       record in flight and the new one can open a packet
   * - Flit room
     - The bound on the flits waiting at the new record's take, plus 2, plus 1 if the new record
       may close its packet, is at most 3

The flit room is a bound on ``waiting_q`` in cycle c+4. It starts from ``waiting_q`` in cycle c and
steps through the read slots of cycles c-3 to c, each of which stands for the take three cycles
later. The table gives the step of each kind of slot, with ``waiting_q`` never below 0.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Slot
     - Step
     - Reason
   * - One-beat record followed by a read
     - 0, or 1 if it may close
     - It pushes at most one flit, and one more when it closes its packet
   * - One-beat record followed by an empty slot
     - -1, plus 1 if it may close, plus 1 with an idle close of 0
     - Either the record pushes a flit and leaves nothing to flush, or it pushes none and the empty
       slot flushes one
   * - Two-beat record with its empty second-beat slot
     - 0, plus 1 if it may close, plus 1 with an idle close of 0
     - It pushes at most two flits, three when it closes, and leaves nothing to flush
   * - Other empty slot
     - 0
     - It may flush or close a packet, which pushes one flit
   * - Record in cycle c
     - 0, or 1 if it may close
     - Taken as a one-beat record, because no read follows a two-beat read

The new record is counted as a two-beat record. A record may close its packet when the records in
the open packet plus the places counted are 7 modulo 8 at its read. An idle close between its read
and its take only moves it forward in a new packet, so it then cannot be the eighth record. The
length byte of the record read in cycle c-1 is taken from the regfile output in cycle c, and the
later slots from registers. The idle close compares the cycles waited, which count up to 15 and
stop, with ``cfg_idle_close`` four cycles late and closes when they reach it or have passed it, so
the setting is known for every take in the four cycles that the bound covers, and an idle close of
0 counts if any of these four settings is 0. A close on a lowered setting falls in a slot without a
record after the first, which the bound already charges as a possible close.

With 32-byte records read back to back behind a backlog, the admission leaves one empty read slot
per packet, so eight records are read in nine cycles while the host delivers eight in ten.

Second count
^^^^^^^^^^^^

The bound above over-counts where a packet is closed. An empty slot is charged a possible flush or
close even when no packet is open, and a record that may close its packet, followed by an idle close of
0, is charged both the close and the idle close, although the packet closes once. With ``IDLE_CLOSE`` at
0 behind a backlog packets are short, and these charges hold reads that the flit queue has room for.

The packer therefore admits a read on a second count as well (``rtx_read_recount``), which it registers
in ``fresh_more``. The ingress FIFO reads on ``fresh_ready`` or ``fresh_more``. The second count starts
from ``waiting_q`` and steps through the slots of cycles c-3 to c as the table above does, and it also
tracks whether the packet is known to be closed at each slot.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Slot
     - Step
     - Packet afterwards
   * - Empty slot c-3, no packet open in cycle c
     - -1
     - Closed
   * - Empty slot c-3, an idle close in cycle c (``idle_q`` equals the setting of cycle c)
     - 0
     - Closed
   * - Record followed by a read
     - 0, or 1 if it may close
     - Not known
   * - One-beat record followed by an empty slot
     - -1, plus 1 if it may close or an idle close of 0 is possible
     - Closed if the setting of the empty slot's take is 0
   * - Two-beat record with its second-beat slot
     - 0, plus 1 if it may close or an idle close of 0 is possible
     - Closed if the setting of the second beat's take is 0
   * - Other empty slot, packet closed
     - -1
     - Closed
   * - Other empty slot
     - 0
     - Not known

Its entries term counts only the reads that may open a packet. A read right after a one-beat record that
cannot close joins that record's packet, since no empty take lies between the two takes, so it needs no
entry of its own. The packer registers for each of the last three read slots whether its read may open a
packet (``open_q``), and the count admits a read only if ``live_count``, the reads in flight that may
open, the read of cycle c if it may, and the new record unless it joins are at most ENTRIES together.
Without this, a window full to the last entry holds the second record of a pair, the idle close of 0
ends the packet at the empty slot, and the pair takes two entries.

Steps never take the count below 0. The setting of the take of slot c-2 is ``idle_zero_stage_q[2]``
and that of slot c-1 ``idle_zero_stage_q[1]``, which the packer already registers. A read is admitted
if the count plus 1 for a new record that may close is at most 1, its entries term holds, and the
on-time and moving conditions hold, with the reserved places and the read in cycle c below four. The second count never
exceeds the first, so ``fresh_more`` admits every read that ``fresh_ready`` does and more. It reads only
registers and the close flag of cycle c, so its register is off the path from ``waiting_q`` into
``fresh_ready``, and it adds no stage or cycle to either loop. A record read on ``fresh_more`` is taken
three cycles later like any other, so the fresh latency of 8 cycles and the port-to-port latency are
unchanged.

The count is never below the true ``waiting_q`` at the new record's take. ``make test-admission`` (unit
test of the read admission) checks this for every state that decides the true count, against a cycle
model of the flit queue, and fails on a count with one flit less and on one that takes the packet as
closed after a pair without an idle close of 0, where the record can leave a partial flit to flush.
``make test-admission-recount`` compares ``rtx_read_recount`` with the test's rule on every input.

Rates of short packets
^^^^^^^^^^^^^^^^^^^^^^

With ``IDLE_CLOSE`` at 0 behind a backlog, a packet closes in the first take without a record, which a
backlogged FIFO leaves only after a two-beat record. 64-byte records make packets of two beats and three
flits, and 32-byte and 64-byte records in turn make packets of three beats and four flits. Each mix is
limited by the egress (one flit a ``clk_core`` cycle), by the window (ENTRIES packets over the round trip
and about 40 ns of the block's own latency, section Window limit of the long-reach derivative) and by the
ingress (204.8 Gb/s). The bench goal of each level is 95% of the least of the three at its bench period.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level, mix
     - Egress (Gb/s)
     - Window (Gb/s)
     - Ingress (Gb/s)
     - Goal (Gb/s)
     - First count alone (Gb/s)
     - Rate (Gb/s)
   * - ``borkum_rtx``, three beats
     - 192.0
     - 192.0
     - 204.8
     - 182
     - 139.6
     - 192.0
   * - ``borkum_rtx``, two beats
     - 170.7
     - 128.0
     - 204.8
     - 121
     - 113.8
     - 128.0
   * - ``borkum_rtx-g1100``, three beats
     - 211.5
     - 192.0
     - 204.8
     - 182.4
     - 153.7
     - 192.0
   * - ``borkum_rtx-g1100``, two beats
     - 188.0
     - 128.0
     - 204.8
     - 121.6
     - 125.3
     - 128.0
   * - ``borkum_rtx_lr``, three beats
     - 192.0
     - 158.6
     - 204.8
     - 150
     - 139.6
     - 158.6
   * - ``borkum_rtx_lr``, two beats
     - 170.7
     - 105.7
     - 204.8
     - 100.4
     - 105.7
     - 105.7

The rates of the last two columns are derived from the rule. The first count alone would hold two
packets of three beats to every 11 cycles (6 x 256 bit / 11 ns) and a packet of two beats to every 4.5
cycles, which at 0.908 ns gives 6 x 256 bit over 11 x 0.908 ns and 2 x 256 bit over 4.5 x 0.908 ns. The
second count admits every read that the flit queue has room for, so the lesser of the egress and window
bounds is reached. The testbench measures each mix (``+test=short_packets``), and the measured rates are
in the run record of the read admission (run ``admission_r3``).

CRC
~~~

The CRC stage computes the CRC-32 of the interface document over 256 bits per cycle. Granule 7 of a
last flit is taken as zero, the result is inverted and placed in granule 7, and the running value
returns to 0xFFFFFFFF for the next packet.

Egress and credits
~~~~~~~~~~~~~~~~~~

``flit_credit`` is registered at the port. The credit counter is held at zero during the quiet time
and loaded with FLIT_CREDITS (32) in the cycle after ``core_quiet`` falls, so credits returned
during the quiet time are dropped. A flit is loaded into the port register only if the counter is
nonzero, and each loaded flit takes one credit. When the CRC stage holds a flit and the counter is
zero, ``egress_advance`` is low and the whole packer pipeline from the source choice to the CRC
stage holds. The fresh and retransmit record registers still accept records.

Record store
~~~~~~~~~~~~

The store holds 512 slots of 256 bits in two banks (bank = slot bit 0, address = slot bits 8:1).
Each bank is two 256x128 macros side by side (``u_bankB_lo`` bits 127:0, ``u_bankB_hi``
bits 255:128).

Slot allocation
^^^^^^^^^^^^^^^

A 512-bit in-use vector marks slots that are allocated or reserved as candidates. The search is
pipelined over two cycles. The first cycle finds, in each group of 16 slots, the first free slot
and the first free pair (s, s+1) within the group. The second cycle picks the lowest group that has
one, skipping groups reserved in the last two cycles because their summaries are not yet up to date.
The pick is reserved in the in-use vector at once, and becomes the single candidate or joins a
two-entry queue of pair candidates. One pick is made per cycle: the single candidate when there is
none, else a pair while the pair queue has room. ``alloc_two`` is the flag of the record at the head
of the ingress FIFO, so ``alloc_ok`` is high while a candidate of that record's kind is held and no
write waits, and ``alloc_slot`` is that candidate. An allocation never waits for a pointer to pass
over slots in use, so one record per cycle is allocated while free slots remain. A pair never starts
at the last slot of a group, and up to five slots are held as candidates.

Candidates are few because the store has few slots to spare at the full rate. With a 600 ns round
trip a slot is held for about 630 ns from its take to its free, so records hold about 500 of the 512
slots, and a second single candidate would stand unused under two-beat records and split the free
pairs of its group.

``free_valid`` clears the slot, and the next slot as well if ``free_two`` is set, in the next
cycle. A freed slot can be picked three cycles later.

Writes and reads
^^^^^^^^^^^^^^^^

Every beat in the beat register is written to ``beat_slot``. A read request (``st_rd_req``) always
takes its bank in the cycle of the request, and the read data is registered after the bank mux, so
``st_rd_valid`` and ``st_rd_data`` follow exactly 2 cycles after the request. A beat whose bank is
being read waits in a two-entry write queue and is written in the next cycle in which its bank is
free. The queue and the incoming beat can write both banks in one cycle. While the queue holds a
beat, ``alloc_ok`` is low. This bounds the queue to two entries if no bank is read in two
consecutive cycles, which holds for the retransmit scheduler because the two beats of a record are
in different banks.

Assertions
~~~~~~~~~~

The RTL contains these assertions: the latency bound above, no write queue overflow, no fresh
record without a place, no flit queue overflow, no candidate taken from an empty queue, no slot
reserved while in use, no free of a slot not in use, and a granted manifest write.
