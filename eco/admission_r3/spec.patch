--- a/doc/spec/forward.rst
+++ b/doc/spec/forward.rst
@@ -162,6 +162,142 @@
 With 32-byte records read back to back behind a backlog, the admission leaves one empty read slot
 per packet, so eight records are read in nine cycles while the host delivers eight in ten.
 
+Second count
+^^^^^^^^^^^^
+
+The bound above over-counts where a packet is closed. An empty slot is charged a possible flush or
+close even when no packet is open, and a record that may close its packet, followed by an idle close of
+0, is charged both the close and the idle close, although the packet closes once. With ``IDLE_CLOSE`` at
+0 behind a backlog packets are short, and these charges hold reads that the flit queue has room for.
+
+The packer therefore admits a read on a second count as well (``rtx_read_recount``), which it registers
+in ``fresh_more``. The ingress FIFO reads on ``fresh_ready`` or ``fresh_more``. The second count starts
+from ``waiting_q`` and steps through the slots of cycles c-3 to c as the table above does, and it also
+tracks whether the packet is known to be closed at each slot.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 40
+
+   * - Slot
+     - Step
+     - Packet afterwards
+   * - Empty slot c-3, no packet open in cycle c
+     - -1
+     - Closed
+   * - Empty slot c-3, an idle close in cycle c (``idle_q`` equals the setting of cycle c)
+     - 0
+     - Closed
+   * - Record followed by a read
+     - 0, or 1 if it may close
+     - Not known
+   * - One-beat record followed by an empty slot
+     - -1, plus 1 if it may close or an idle close of 0 is possible
+     - Closed if the setting of the empty slot's take is 0
+   * - Two-beat record with its second-beat slot
+     - 0, plus 1 if it may close or an idle close of 0 is possible
+     - Closed if the setting of the second beat's take is 0
+   * - Other empty slot, packet closed
+     - -1
+     - Closed
+   * - Other empty slot
+     - 0
+     - Not known
+
+Its entries term counts only the reads that may open a packet. A read right after a one-beat record that
+cannot close joins that record's packet, since no empty take lies between the two takes, so it needs no
+entry of its own. The packer registers for each of the last three read slots whether its read may open a
+packet (``open_q``), and the count admits a read only if ``live_count``, the reads in flight that may
+open, the read of cycle c if it may, and the new record unless it joins are at most ENTRIES together.
+Without this, a window full to the last entry holds the second record of a pair, the idle close of 0
+ends the packet at the empty slot, and the pair takes two entries.
+
+Steps never take the count below 0. The setting of the take of slot c-2 is ``idle_zero_stage_q[2]``
+and that of slot c-1 ``idle_zero_stage_q[1]``, which the packer already registers. A read is admitted
+if the count plus 1 for a new record that may close is at most 1, its entries term holds, and the
+on-time and moving conditions hold, with the reserved places and the read in cycle c below four. The second count never
+exceeds the first, so ``fresh_more`` admits every read that ``fresh_ready`` does and more. It reads only
+registers and the close flag of cycle c, so its register is off the path from ``waiting_q`` into
+``fresh_ready``, and it adds no stage or cycle to either loop. A record read on ``fresh_more`` is taken
+three cycles later like any other, so the fresh latency of 8 cycles and the port-to-port latency are
+unchanged.
+
+The count is never below the true ``waiting_q`` at the new record's take. ``make test-admission`` (unit
+test of the read admission) checks this for every state that decides the true count, against a cycle
+model of the flit queue, and fails on a count with one flit less and on one that takes the packet as
+closed after a pair without an idle close of 0, where the record can leave a partial flit to flush.
+``make test-admission-recount`` compares ``rtx_read_recount`` with the test's rule on every input.
+
+Rates of short packets
+^^^^^^^^^^^^^^^^^^^^^^
+
+With ``IDLE_CLOSE`` at 0 behind a backlog, a packet closes in the first take without a record, which a
+backlogged FIFO leaves only after a two-beat record. 64-byte records make packets of two beats and three
+flits, and 32-byte and 64-byte records in turn make packets of three beats and four flits. Each mix is
+limited by the egress (one flit a ``clk_core`` cycle), by the window (ENTRIES packets over the round trip
+and about 40 ns of the block's own latency, section Window limit of the long-reach derivative) and by the
+ingress (204.8 Gb/s). The bench goal of each level is 95% of the least of the three at its bench period.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 13 13 13 13 13 13
+
+   * - Level, mix
+     - Egress (Gb/s)
+     - Window (Gb/s)
+     - Ingress (Gb/s)
+     - Goal (Gb/s)
+     - Released rule (Gb/s)
+     - Revision 3 (Gb/s)
+   * - ``borkum_rtx``, three beats
+     - 192.0
+     - 192.0
+     - 204.8
+     - 182
+     - 139.6
+     - 192.0
+   * - ``borkum_rtx``, two beats
+     - 170.7
+     - 128.0
+     - 204.8
+     - 121
+     - 113.8
+     - 128.0
+   * - ``borkum_rtx-g1100``, three beats
+     - 211.5
+     - 192.0
+     - 204.8
+     - 182.4
+     - 153.7
+     - 192.0
+   * - ``borkum_rtx-g1100``, two beats
+     - 188.0
+     - 128.0
+     - 204.8
+     - 121.6
+     - 125.3
+     - 128.0
+   * - ``borkum_rtx_lr``, three beats
+     - 192.0
+     - 158.6
+     - 204.8
+     - 150
+     - 139.6
+     - 158.6
+   * - ``borkum_rtx_lr``, two beats
+     - 170.7
+     - 105.7
+     - 204.8
+     - 100.4
+     - 105.7
+     - 105.7
+
+The rates of the last two columns are derived from the rule: the released rule holds two packets of three
+beats to every 11 cycles (6 x 256 bit / 11 ns) and a packet of two beats to every 4.5 cycles, and the second count
+admits every read that the flit queue has room for, so the lesser of the egress and window bounds is reached. At
+0.908 ns the released rule gives 6 x 256 bit over 11 x 0.908 ns and 2 x 256 bit over 4.5 x 0.908 ns.
+The bench measures each mix (section Testbench); its figures are in the run record of revision 3.
+
 CRC
 ~~~
 
--- a/doc/spec/bench.rst
+++ b/doc/spec/bench.rst
@@ -443,6 +443,50 @@
 Seven mutants of the logic that the derivative changes are listed as faults in its sign-off
 configuration, each of which its bench must catch.
 
+Read admission revision 3
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The revisions of release 1.4 (``borkum_rtx-r3``, ``borkum_rtx-g1100-r3`` and ``borkum_rtx_lr-r3``) take
+their bench from a copy of the bench above with the revision's bench patch applied. The bench of every
+released level is unchanged. The patch makes these changes.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 76
+
+   * - Run or case
+     - Contents
+   * - ``+test=short_packets`` (base)
+     - With ``IDLE_CLOSE`` 0 behind a backlog, ``two_beat_packets`` (64-byte records) and
+       ``three_beat_packets`` (32-byte and 64-byte records in turn), each measured over 8,000 cycles and
+       printed as a figure. Each case checks the beats per packet and that the rate stays under the
+       window's bound over the round trip. The revision's configuration sets the goals
+   * - ``+test=short_packets`` (derivative)
+     - The same two mixes at 256 entries. In the two-beat case the window binds, and the case checks
+       that it does: at least 95% of the window's bound, ``rec_ready`` low at times and at least 252
+       entries live
+   * - ``store_capacity``, ``store_pair_sweep``, ``store_free_count`` (base, ``+test=store``)
+     - The derivative's store checks, brought to the base's 512 slots. With every ack held, the beats taken
+       at the full rate are counted before the other store cases. After them, two-beat pairs of both
+       alignments are swept through the store at the full round trip. The count is then taken again and
+       must be the same, so a slot that any case left in use shows as one beat less
+   * - ``store_pair_alignment`` 0 and 1, ``store_free_count`` 0 and 1 (base, ``+test=store``)
+     - At the end of the store run, the empty store is filled twice with every ack held, from records six
+       cycles apart so that the lowest free slot is taken: two-beat records alone, which take slots 2i
+       and 2i + 1 of every group of 16, then one one-beat record, seven two-beat records and one one-beat
+       record in turn, which take slots 2i + 1 and 2i + 2. Every pair is then freed, and the count after
+       each fill must equal the count before the fills
+   * - ``renack_full_window`` (derivative, ``+test=window``)
+     - In a full window, two packets are acknowledged in full and then NACKed with an empty mask while the
+       tail holds the window. Each NACK clears nothing and leaves nothing to mark, so ``ACK_DROPPED`` must
+       rise by exactly 2, also while every other entry holds records
+   * - ``ID`` (both)
+     - Read as 0x52545803 in the grades and 0x52545883 in the derivative
+
+The store and window cases answer the survivors of sign-off's mutant draw on the revisions, as the
+revision's record describes. ``make eco-mutants`` applies each such mutant to the changed RTL and must
+see its run fail.
+
 Debugging
 ~~~~~~~~~
 
