Interface
=========

Borkum-RTX is seen by the host transport on its west edge, by the fabric on its east edge and by the
register ring on its north edge. This document gives everything that can be observed at those ports and
in the registers, with the outcome wherever two requests can meet on one address or resource. Internal
structure is in the specification. The long-reach derivative ``borkum_rtx_lr`` has the same ports,
formats and registers, and its values are given beside the base's wherever they differ.

Ports
-----

Every input is registered in the first flop after its port, and every output comes straight from a
register. The one exception is ``cpl_ready``, which drives the load enable of the completion port
register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in ``borkum_rtx`` and 1.1 GHz in ``borkum_rtx-g1100``
   * - ``clk_hif``
     - in
     - 1
     -
     - Host-interface clock, 800 MHz, asynchronous to ``clk_core``
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_hif_n``
     - in
     - 1
     - async
     - Host-interface domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode (every domain clock is ``scan_clk``)
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - ``scan_clk``
     - Chain inputs. Chains 0 to 15 hold ``clk_core`` flops, 16 ``clk_hif``, 17 ``clk_ring``. In
       ``borkum_rtx_lr`` the width follows its chain count
   * - ``scan_out``
     - out
     - 18
     - ``scan_clk``
     - Chain outputs, as many as ``scan_in``
   * - ``rec_valid``
     - in
     - 1
     - ``clk_hif``
     - A record beat is offered
   * - ``rec_ready``
     - out
     - 1
     - ``clk_hif``
     - The block accepts a beat in this cycle
   * - ``rec_data``
     - in
     - 256
     - ``clk_hif``
     - Record beat
   * - ``cpl_valid``
     - out
     - 1
     - ``clk_hif``
     - A completion is offered
   * - ``cpl_ready``
     - in
     - 1
     - ``clk_hif``
     - The host takes the completion in this cycle
   * - ``cpl_data``
     - out
     - 64
     - ``clk_hif``
     - Completion
   * - ``flit_valid``
     - out
     - 1
     - ``clk_core``
     - A flit is sent in this cycle
   * - ``flit_last``
     - out
     - 1
     - ``clk_core``
     - The flit is the last of its packet
   * - ``flit_data``
     - out
     - 256
     - ``clk_core``
     - Flit
   * - ``flit_credit``
     - in
     - 1
     - ``clk_core``
     - One flit credit is returned in each cycle that this is 1
   * - ``ack_valid``
     - in
     - 1
     - ``clk_core``
     - An ack flit is offered
   * - ``ack_ready``
     - out
     - 1
     - ``clk_core``
     - The block accepts an ack flit in this cycle
   * - ``ack_data``
     - in
     - 64
     - ``clk_core``
     - Ack flit
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - A ring word arrives
   * - ``ring_in_data``
     - in
     - 48
     - ``clk_ring``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - A ring word leaves
   * - ``ring_out_data``
     - out
     - 48
     - ``clk_ring``
     - Ring word

Handshakes
----------

A beat moves on ``rec_*``, a completion on ``cpl_*`` and an ack on ``ack_*`` on each rising edge of the
port's clock at which both valid and ready are 1. Valid may rise at any time and must then hold, with
its data, until the transfer. Ready may fall without a transfer.

``rec_ready`` and ``ack_ready`` are registered, so they already count the places that a transfer in the
cycle in which they fall will need. The host may hold ``cpl_ready`` low for any time, and may raise it in
any cycle. While ``cpl_ready`` is 1 one completion leaves in every ``clk_hif`` cycle that has one.

``flit_valid`` does not wait for a ready. A flit is sent only while the block holds a credit. After the
quiet time that follows a core reset the block holds 32 credits. Each flit takes one, and each cycle with
``flit_credit`` at 1 returns one. A fabric must never return more credits than it was sent flits.

Record
------

A record is 8 to 64 bytes, sent in one beat when it is 32 bytes or shorter and in two consecutive beats
otherwise. The host may leave cycles without ``rec_valid`` between the two beats. It starts on a beat
boundary. Byte *i* of a beat is ``rec_data[8i+7:8i]``. Bytes 0 to 7 are the record header, and byte 0 is
the record length in bytes. The rest of the header and the payload pass through unchanged.

A length below 8 is taken as 8, a length above 64 is taken as 64, and either is counted in
``LEN_ERRORS``. The packet then still carries the original length byte, so a receiver cannot parse such
a record. The host must not send them.

Each record gets a record sequence number (RSN) when the core reads it from the ingress FIFO, in the
order of arrival, starting from 0 after a core reset. The host counts its records from the value of
``NEXT_RSN``, as described under resets.

Packet
------

A packet is a run of flits that ends with ``flit_last`` at 1. A flit holds eight granules of 4 bytes,
granule *g* being ``flit_data[32g+31:32g]``.

.. list-table:: Packet header (granules 0 and 1 of the first flit)
   :header-rows: 1
   :widths: 20 20 60

   * - Granule
     - Bits
     - Field
   * - 0
     - 15:0
     - Packet sequence number
   * - 0
     - 23:16
     - Ack-table entry of the packet
   * - 0
     - 24
     - Replay packet
   * - 0
     - 31:25
     - 0
   * - 1
     - 31:0
     - 0

The records follow the header in the order they were taken, each starting on a granule and taking
``ceil(length / 4)`` granules. A record may continue in the next flit. Granules that carry nothing are 0,
so a receiver finds the end of the records in a flit at a zero length byte. Bytes of a record's last
granule past its length are those of the host's beat. A packet holds one to eight records.

Granule 7 of the last flit holds the CRC-32 of the packet, least significant byte first. When granule 7
of the flit that holds the last record is taken by the record, the packet ends with a tail flit whose
granules 0 to 6 are 0. A tail flit is also sent when the packet closes after the flit with its last
record has already left.

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, initial value and final
exclusive-or 0xFFFFFFFF) over every byte of every flit of the packet, first flit first and byte 0 of each
flit first, with granule 7 of the last flit taken as zero.

Each packet, fresh or replayed, takes the next packet sequence number (16 bits, wrapping) when it opens.
The first packet after a core reset has sequence number 0 and entry 0. A replay packet opens when its
packet is picked for replay, so a fresh packet that opens while the replay is being fetched can leave
first. Packets therefore leave in the order they close, which need not be the order of their sequence
numbers.
A packet never mixes fresh and replayed records, and a replay packet carries records of one earlier packet
only. A packet closes after its eighth record, after ``IDLE_CLOSE`` ``clk_core`` cycles in which no
record could be added, or when the next record comes from the other source. A replay packet closes after
the last record of its replay.

Ack flit
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Sequence number of the acknowledged packet
   * - 23:16
     - Records received: bit *i* stands for record *i* of the packet
   * - 24
     - NACK: the packet's remaining records are to be replayed
   * - 63:25
     - Ignored

The block holds up to ENTRIES packets that are not yet fully acknowledged, each in an entry of the ack
table. ENTRIES is 160 in ``borkum_rtx`` and 256 in ``borkum_rtx_lr``. The entry of a packet is its
sequence number's distance from the oldest held packet, added to the oldest packet's entry, modulo
ENTRIES. While all ENTRIES entries are live no fresh packet opens.

The block applies an ack to the packet's entry in the ack table. Every record of the mask that is still
unacknowledged becomes acknowledged and gets exactly one completion. When the NACK bit is set and records
of the packet are still unacknowledged after that, the packet is marked for replay.

An ack is dropped and counted in ``ACK_DROPPED`` when its sequence number is outside the live window (older
than the oldest packet still held, or not yet sent), or when it acknowledges nothing new and marks
nothing. A duplicate or late ack therefore has no effect. A NACK that acknowledges nothing new, for a
packet with records still unacknowledged, marks the packet again and is not counted. Acks accepted during
the quiet time after a core reset are dropped and not counted.

A packet whose records are not all acknowledged ``TIMEOUT`` ticks after it closed is marked for replay,
as if it had been NACKed. A packet that is already that old when ``TIMEOUT`` is set from 0 is marked
within ``TIMEOUT`` ticks and 2 x ENTRIES + 1 ``clk_core`` cycles of the write. ``TIMEOUTS`` counts each
packet that the timeout marks, once, and not a packet that a NACK has already marked.

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - RSN of the record
   * - 31:16
     - Sequence number of the packet whose ack completed the record
   * - 32
     - 1 when that packet was a replay packet
   * - 63:33
     - 0

Every record that the core has read from the ingress FIFO is completed exactly once, after an ack from the
fabric covers it, unless a core reset comes first. Completions of one ack come in record order, and
completions of different acks come in the order the acks were accepted. The order of completions relative
to anything else is free.

Replay
------

The block replays the unacknowledged records of every packet marked for replay, oldest packet first,
ahead of fresh records. A replay packet takes a new sequence number and a new entry. The marked packet's
entry is retired in the same cycle that its records are taken for replay, so an ack for it that arrives
later is outside the window and is dropped. The replayed records complete when the replay packet is
acknowledged, and their completions carry the replay packet's sequence number with bit 32 set.

Register ring
-------------

The ring carries 48-bit words.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47
     - 1 in a response, 0 in a request
   * - 46
     - In a request, 1 for a write. In a response, 1 for an error
   * - 45:40
     - Node number (0 for this block as delivered)
   * - 39:32
     - Register address
   * - 31:0
     - Write data in a request, read data in a response (0 for a write or an error)

A response carries the node number and register address of its request. The block forwards every ring
word one ``clk_ring`` cycle after it arrives, except a request for its own node number. That request is
taken off the ring, so its slot leaves empty, and its response goes out in the first empty slot after the
register access ends. A second request for this node that arrives while the first is still being served
gets an error response at once, in its own slot. A request that arrives within three ``clk_ring`` cycles
after the response to the previous one may also get an error response at once. An unknown address, or a
write to a read-only register, gets an error response and changes nothing. While the core domain is in
reset, or has not yet answered the ring domain's handshake after one, a request gets an error response at
once.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x52545804
     - Block identifier. ``borkum_rtx_lr`` reads 0x52545884, bit 7 marking the long-reach derivative
   * - 0x01
     - ``CTRL``
     - WO
     - 0
     - Bit 0, resume: writing 1 ends the ingress pause. Reads return an error
   * - 0x02
     - ``STATUS``
     - RO
     -
     - Bit 0 ingress paused, bit 1 quiet time running, bit 2 core reset seen, bit 3 host-interface reset
       seen, bits 15:8 live entries (255 at most, so a full window of 256 in ``borkum_rtx_lr`` reads
       255), bit 16 a replay is pending. Bits 2 and 3 are cleared by a resume
   * - 0x03
     - ``NEXT_RSN``
     - RO
     - 0
     - Bits 15:0, the RSN that the next record will get
   * - 0x04
     - ``IDLE_CLOSE``
     - RW
     - 4
     - Bits 3:0, ``clk_core`` cycles that an open fresh packet waits for another record (0 closes it at
       once). The reset value is 4 ns at 1.0 GHz and 3.64 ns at 1.1 GHz
   * - 0x05
     - ``TIMEOUT``
     - RW
     - 32
     - Bits 5:0, ticks from close to replay of an unacknowledged packet (0 disables the timeout). With
       the reset tick the reset value is 2,048 ns at 1.0 GHz and 1,862 ns at 1.1 GHz
   * - 0x06
     - ``TICK_DIV``
     - RW
     - 64
     - Bits 15:0, ``clk_core`` cycles per tick. Values below 8 are taken as 8, so that every entry is
       checked within 32 ticks and a timeout is never missed. The reset value gives a tick of 64 ns at
       1.0 GHz and 58.18 ns at 1.1 GHz
   * - 0x07
     - ``ACK_DROPPED``
     - RO
     - 0
     - Acks dropped
   * - 0x08
     - ``LEN_ERRORS``
     - RO
     - 0
     - Records with a length outside 8 to 64
   * - 0x09
     - ``PACKETS``
     - RO
     - 0
     - Packets sent
   * - 0x0A
     - ``REPLAYS``
     - RO
     - 0
     - Replay packets sent
   * - 0x0B
     - ``TIMEOUTS``
     - RO
     - 0
     - Packets marked for replay by the timeout

Counters wrap at 2\ :sup:`32`. Registers other than ``STATUS`` and the counters return the last value
written, or the reset value. Bits above a register's fields read 0 and are ignored on a write.

Resets
------

Each domain has its own reset, which is asynchronous at the port and synchronized inside. A reset takes
effect three cycles of its domain's clock after its port falls, and ends three cycles after its port
rises (for ``rst_core_n`` 3 ns at 1.0 GHz and 2.73 ns at 1.1 GHz). The first cycle after a reset ends
is the fourth rising edge of the domain clock after the port rises. Ring words that arrive in the three
cycles before it are not forwarded. Each reset must be held for its minimum length while the clocks run.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles (32 ns at 1.0 GHz, 29.09 ns at 1.1 GHz)
     - Every record not yet completed is discarded, with its packets and entries. The ingress and
       completion FIFOs are emptied, and ``rec_ready`` and ``cpl_valid`` fall. Every register returns to
       its reset value. After the reset a quiet time of 1,024 ``clk_core`` cycles (1,024 ns at 1.0 GHz,
       931 ns at 1.1 GHz), or 2,048 cycles (2,048 ns) in ``borkum_rtx_lr``, runs, in which acks are
       accepted and dropped, no packet is opened and ``flit_credit`` is ignored. Ingress stays paused
       until the host resumes it
   * - ``rst_hif_n``
     - 32 ``clk_hif`` cycles
     - The ingress FIFO is emptied, with any record not yet read by the core. Records already read by
       the core are kept, sent and completed, and a completion not yet taken by the host is offered
       after the reset. Ingress stays paused until the host resumes it
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - The ring node forgets a request in progress, and sends no response for it. Register contents are
       kept

When two resets overlap, each has the effect it has alone, except that ``STATUS`` bit 3 is free after a
host-interface reset that ends before a core reset ends. A crossing between two domains is held in reset
while either side is, and its port reports not ready until both sides are out.

After a core reset, and after a host-interface reset, the host resumes ingress as follows. It reads
``NEXT_RSN`` and takes that value as the RSN of the next record it sends. It then writes 1 to
``CTRL.resume``. ``rec_ready`` rises after the resume, once the quiet time has ended. After a core
reset, the records that the host sent before the reset and that never completed must be sent again.
After a host-interface reset, the records below ``NEXT_RSN`` are kept, sent and completed, and only the
records from ``NEXT_RSN`` on are sent again.

The quiet time is what keeps acks of packets sent before a core reset away from the new packets that
reuse their sequence numbers, because an ack carries nothing else that tells them apart. The NIC top
must therefore make the fabric deliver or drop everything sent before a core reset within the quiet
time, as given under Cycle-counted times.

Cycle-counted times
-------------------

The block is built in two speed grades with the same ports and function, ``borkum_rtx`` with
``clk_core`` at 1.0 GHz (period 1.000 ns) and ``borkum_rtx-g1100`` at 1.1 GHz (period 0.909 ns).
``clk_hif`` runs at 800 MHz and ``clk_ring`` and ``scan_clk`` at 100 MHz in both. Every time that the
block counts in ``clk_core`` cycles is therefore shorter in the 1.1 GHz grade. Each time below is its
cycle count multiplied by the period, to the ns above 100 ns and to 0.01 ns below. ``borkum_rtx_lr``
runs at 1.0 GHz only, and its times are those of the 1.0 GHz column except the quiet time.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 44

   * - Time
     - ``clk_core`` cycles
     - 1.0 GHz, ns
     - 1.1 GHz, ns
     - What it bounds
   * - Quiet time after a core reset
     - 1,024, and 2,048 in ``borkum_rtx_lr``
     - 1,024, and 2,048
     - 931
     - Time after the core reset ends in which acks are dropped, no packet opens and ``flit_credit`` is
       ignored. The fabric must drain within it
   * - Reset synchronizer of ``rst_core_n``
     - 3
     - 3.00
     - 2.73
     - Delay from a change of ``rst_core_n`` to its effect in the core
   * - Minimum length of ``rst_core_n``
     - 32
     - 32.00
     - 29.09
     - Shortest core reset, with the clocks running
   * - Fresh record latency
     - 8
     - 8.00
     - 7.27
     - From the core's read of a record's first beat in the ingress FIFO to its first granule in the
       east port register, while no replay is pending and a credit is held
   * - Record latency, port to port
     - 14, plus 1 ``clk_hif`` cycle and the FIFO wait
     - 15.25
     - 13.98
     - From the ``clk_hif`` edge that takes a record's last beat to the ``clk_core`` edge that samples
       its first granule on ``flit_data``, under the same conditions. The FIFO wait, given below, adds
       to the times shown
   * - ``IDLE_CLOSE`` at its reset value
     - 4
     - 4.00
     - 3.64
     - Wait of an open fresh packet for another record
   * - Tick, ``TICK_DIV`` at its reset value
     - 64
     - 64.00
     - 58.18
     - Unit of ``TIMEOUT``. The shortest tick, 8 cycles, is 8.00 ns and 7.27 ns
   * - Timeout, ``TIMEOUT`` and ``TICK_DIV`` at their reset values
     - 2,048
     - 2,048
     - 1,862
     - From the close of a packet to its mark for replay when its records are not all acknowledged

The FIFO wait of a record is the number of ``clk_core`` cycles from the first cycle in which the core
could read it, once its record count has passed the synchronizer, to the cycle of its read. The core
reads one beat per cycle and the host delivers at most one per ``clk_hif`` cycle, so without held reads
a record waits at most one cycle, behind the second beat of a two-beat record. The read admission holds a
read while the flits of the records already read could make the new record late at the east port
(specification, section Read admission), and a full record store holds it as well. Each held cycle
delays the waiting records by up to one cycle, and the backlog then shrinks by 0.25 cycles per beat at
1.0 GHz and by 0.375 cycles at 1.1 GHz, the amount by which a ``clk_hif`` cycle is longer. The FIFO wait
therefore depends on the records sent before and has no fixed bound. Holds gather where a packet closes
after two-beat records. The bench runs show waits of up to 3 cycles at 1.0 GHz and 2 at 1.1 GHz, and
full-rate mixes of one-beat and 64-byte records up to 6 and 3. The port-to-port time takes the record
count across to ``clk_core`` at once, as the RTL does. In the layout that crossing is bounded to 0.8 ns,
which can add one ``clk_core`` cycle of phase.

Software that needs a timeout or an idle close of a fixed length in ns must set ``TIMEOUT``,
``TICK_DIV`` and ``IDLE_CLOSE`` for the grade, because the reset values give the shorter times above at
1.1 GHz.

The NIC top must make sure that the fabric delivers or drops every flit, ack and credit sent before a
core reset within 1,024 ``clk_core`` cycles of the rise of ``rst_core_n``, that is within 1,024 ns for
``borkum_rtx`` and within 931 ns for ``borkum_rtx-g1100``. The quiet time itself ends three cycles
later, after the reset synchronizer, and these cycles are kept as margin. A fabric that drains in
1,000 ns is correct for the 1.0 GHz grade only. At 1.1 GHz an old ack that arrives 950 ns after the
reset is applied to the new packet of the same sequence number and completes records that were never
delivered.

Long-reach derivative
~~~~~~~~~~~~~~~~~~~~~

``borkum_rtx_lr`` is sized for a fabric with a round trip of 1,200 ns, from a flit leaving the east port
to its ack at the ack port. The NIC top must make that fabric deliver or drop every flit, ack and credit
sent before a core reset within 2,048 ns of the rise of ``rst_core_n``. The base's 1,024 ns would not
do, because an ack of a flit sent just before the reset can arrive up to 1,171 ns after the rise.

The reset values of ``TIMEOUT`` and ``TICK_DIV`` suit this fabric. A packet whose records are not all
acknowledged is marked for replay between (``TIMEOUT`` - 1) x tick + 1 and ``TIMEOUT`` x tick + 259
``clk_core`` cycles after it closed, where the tick is ``TICK_DIV`` cycles and at least 8. With the reset
values this is 1,985 to 2,307 ns. Software that changes them must keep (``TIMEOUT`` - 1) x ``TICK_DIV``
at or above 1,216 cycles, the round trip and 16 cycles of the block's own path, and ``TIMEOUT`` above 0.
A shorter timeout replays packets whose acks are still on their way. Each record still completes
exactly once, but the early replays take entries and egress bandwidth.

The derivative holds 256 packets, which sustain the full ingress rate only while packets average at
least 3.875 beats (specification, Long-reach derivative, Window limit). ``IDLE_CLOSE`` must be at least
3, and the reset value is 4, so that packets closed on idle cannot fill the window from fresh traffic.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Ack and replay pick on one entry in one cycle
     - The pick takes the records as they were before the ack. The ack then finds them already taken,
       makes no completion and is counted in ``ACK_DROPPED`` if it clears nothing else
   * - Ack and timeout or NACK mark on one entry in one cycle
     - The ack is applied first. The entry is marked for replay only if records remain unacknowledged
   * - Ack arriving during a replay of its packet
     - Outside the window, dropped and counted. The records complete through the replay packet
   * - Two acks for one packet
     - Applied in the order accepted. The second completes only records the first did not
   * - Manifest, packet close against replay and completion reads
     - The close is served first, then the replay read, then the completion read. A waiting read is
       served in a later cycle. No access is lost
   * - Store bank, replay read against fresh beat write
     - The read is served. The write waits one cycle
   * - Ingress FIFO full
     - ``rec_ready`` falls before the last place is taken, and no beat is lost
   * - Completion queue full
     - ``ack_ready`` falls while two places remain, and no ack is lost
   * - Record beat arriving when a reset takes effect
     - A record that was not complete in the FIFO when the host-interface side entered reset is
       discarded, and the RSN is not used
   * - Ring request during a core reset
     - Error response at once, nothing changes
   * - Window full (every entry live)
     - No fresh packet opens. A replay can always be picked for the oldest packet, whose entry it reuses
