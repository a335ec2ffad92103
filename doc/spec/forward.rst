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
  first such cycle),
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
later slots from registers. The idle close compares with ``cfg_idle_close`` four cycles late, so
the setting is known for every take in the four cycles that the bound covers, and an idle close of
0 counts if any of these four settings is 0.

With 32-byte records read back to back behind a backlog, the admission leaves one empty read slot
per packet, so eight records are read in nine cycles while the host delivers eight in ten.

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
The pick is reserved in the in-use vector at once, and placed into a two-entry queue of single
candidates or of pair candidates. One pick is made per cycle, for the queue with fewer entries.
``alloc_ok`` is high while both queues are non-empty and no write waits, and ``alloc_slot`` is the
head of the queue selected by ``alloc_two``. An allocation never waits for a pointer to pass over
slots in use, so one record per cycle is allocated while free slots remain. A pair never starts at
the last slot of a group, and up to six slots are held as candidates.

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
