--- a/doc/spec/forward.rst
+++ b/doc/spec/forward.rst
@@ -162,6 +162,119 @@
 With 32-byte records read back to back behind a backlog, the admission leaves one empty read slot
 per packet, so eight records are read in nine cycles while the host delivers eight in ten.
 
+Recount after empty slots
+^^^^^^^^^^^^^^^^^^^^^^^^^
+
+The bound above over-counts after a pair (a record and the empty slot after it) in two cases. A record
+that may close its packet, followed by an idle close of 0, is charged both the close and the idle close,
+but the packet closes once. And an empty slot after a pair that an idle close of 0 ends is charged a
+flush, but the packet is then closed and has nothing left to push. With ``IDLE_CLOSE`` at 0 behind a
+backlog, packets are short and these charges hold reads that the flit queue has room for.
+
+The packer therefore admits a read on a second count as well, which it registers in ``fresh_more``. The
+ingress FIFO reads on ``fresh_ready`` or ``fresh_more``. The recount applies when cycles c-1 and c hold no
+read, one of the four delayed idle-close settings is 0 (``idle_zero_q``), and slot c-2 or c-3 holds a
+record. It starts from
+``waiting_q`` and adds the steps below, plus 1 if the new record may close. The read is admitted if the
+sum is at most the limit, and the other conditions of the table above hold as well.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 40 30
+
+   * - Slots c-3 to c
+     - Steps
+     - Limit
+   * - Record in c-2, its pair ends in c-1
+     - 1 for a two-beat record in c-2, 1 if a record in c-3 may close
+     - 2 if the idle close of the take of c-1 is 0, else 1
+   * - Record in c-3, its pair ends in c-2, c-1 empty
+     - 1 for a two-beat record in c-3
+     - 3 if the idle close of the take of c-2 is 0, else 1
+
+The pair's own close is not counted, because either the record closes its packet or the idle close of 0
+does, and each empty slot after a pair ended by an idle close of 0 raises the limit by one drained flit.
+The settings of these takes are ``idle_zero_stage_q[1]`` and ``idle_zero_stage_q[2]``, which the packer
+already registers. The recount uses only registered state and the close flag of the read in cycle c, so
+its register is off the path from ``waiting_q`` into ``fresh_ready``, and it adds no stage or cycle to
+either loop. A record read on ``fresh_more`` is taken three cycles later like any other, so the fresh
+latency of 8 cycles and the port-to-port latency are unchanged.
+
+The bound of either count is never below the true ``waiting_q`` at the new record's take. This is checked
+for every state that decides the true count by ``make test-admission`` (unit test of the read admission),
+which fails on a recount with one flit less and on one that drains an empty slot after a pair without an
+idle close of 0, where the record can leave a partial flit to flush.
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
+beats to every 11 cycles (6 x 256 bit / 11 ns) and a packet of two beats to every 4.5 cycles, and the recount
+admits every read that the egress can carry, so the lesser of the egress and window bounds is reached. At
+0.908 ns the released rule gives 6 x 256 bit over 11 x 0.908 ns and 2 x 256 bit over 4.5 x 0.908 ns.
+The bench measures each mix (section Testbench); its figures are in the run record of revision 3.
+
 CRC
 ~~~
 
