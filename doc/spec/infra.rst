Clocks, resets and crossings
----------------------------

The infrastructure units carry records and completions between ``clk_hif`` and ``clk_core``, reach
the registers from ``clk_ring``, and hold the clock, reset and memory wrappers that every other unit
uses. The ingress FIFO (``rtx_ingress_fifo``) and the completion FIFO (``rtx_cpl_fifo``) each contain
both sides of their crossing and one reset handshake (``rtx_link_reset_hif`` and
``rtx_link_reset_core``). The ring node (``rtx_ring_node``) runs on ``clk_ring`` and the registers
(``rtx_csr``) on ``clk_core``.

Clocks and modes
~~~~~~~~~~~~~~~~

Each domain clock passes one clock mux at the top, and all logic of the domain is clocked from the
mux output.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Instance
     - Output net
     - ``scan_mode`` = 0
     - ``scan_mode`` = 1
   * - ``u_clk_core_mux``
     - ``clk_core_g``
     - ``clk_core``
     - ``scan_clk``
   * - ``u_clk_hif_mux``
     - ``clk_hif_g``
     - ``clk_hif``
     - ``scan_clk``
   * - ``u_clk_ring_mux``
     - ``clk_ring_g``
     - ``clk_ring``
     - ``scan_clk``

``rtx_clock_gate`` holds one ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``, so every
gated register shifts in shift mode. In these units the clock gates cover the ingress beat data
register, each of the 16 completion FIFO entries, the CSR configuration registers and each of the
five CSR counters. A gated register never samples a port. In simulation a flop behind the gate's
latch sees a value that a testbench drives on the same edge, so every port register is a plain flop
with an enable.

The memory wrappers (``rtx_sram_256x128``, ``rtx_sram_256x64``, ``rtx_regfile_64x64``) hold the
macro as ``u_mem`` and force its chip, write and read enables low while ``scan_en`` is 1. The
regfile write mask is tied to all ones. The simulation models in ``rtl/models`` have the Liberty
pins of the macros. They read on the clock edge, hold the read data when not enabled, replace the
word on a write, and return the old word when a read meets a write of the same address. The
kit's own model of the SRAMs ORs a write into the word, so it is not used.

Resets
~~~~~~

Each domain reset passes ``rtx_reset_sync`` (three flops, no asynchronous reset) and is active
high and synchronous from its output (``core_rst``, ``hif_rst``, ``ring_rst``). The raw reset
reaches the logic three cycles after it changes at the port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - Longer than the FIFO reset handshake (about 12 ns from the raw reset) and the CSR handshake with the ring node,
       so both are complete when the reset ends
   * - ``rst_hif_n``
     - 32 ``clk_hif`` cycles
     - Longer than the FIFO reset handshake, so the ingress FIFO's pointers on both sides are cleared
       while the reset is still applied
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - The CSR side drops its acknowledge within three ``clk_ring`` cycles of the request falling, so the
       first request after the reset is served and not refused as busy

Resets shorter than these are still handled correctly by the interlocked handshakes, but the ports
then stay not ready until the handshakes end, which can be after the reset.

FIFO reset handshake
^^^^^^^^^^^^^^^^^^^^

Both FIFOs are held in reset while either domain is. The hif side of each FIFO owns ``hif_req``,
the core side owns ``core_req`` and ``core_ack``, and each passes the other's levels through
``rtx_sync``. The sequence below starts from a reset of either domain.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - A core reset sets ``core_req``. The hif side, on its own reset or on ``core_req``, stops at once:
       ``rec_ready`` and ``cpl_valid`` fall on that edge, no beat is written and no completion is
       read. It then raises ``hif_req``
   * - 2
     - The core side stops: it starts no new record read, but reads the second beat of a record it has
       begun, and it refuses completions (``cq_ready`` low). Once stopped and with ``hif_req`` seen, it
       raises ``core_ack`` and clears its pointers, in the completion FIFO only while ``core_req`` is
       set
   * - 3
     - The hif side, seeing ``core_ack``, clears its pointers and its record parse state, in the
       completion FIFO only if it has seen ``core_req`` since it stopped
   * - 4
     - When the core reset has ended, ``core_req`` falls. When the hif reset has ended and ``core_req``
       is low, ``hif_req`` falls
   * - 5
     - The core side, seeing ``hif_req`` low, drops ``core_ack`` and waits four cycles before it runs
   * - 6
     - The hif side, seeing ``core_ack`` low, waits four cycles before it runs

The four waiting cycles let the Gray pointers that were cleared in steps 2 and 3 pass their
synchronizers before either side uses them. A reset that arrives during the handshake returns the
side to step 1, and every step waits for the previous one, so the handshake cannot stop halfway.

A reset of one domain alone has these effects on the crossings:

* ``rst_hif_n`` alone: the ingress FIFO is emptied. A record whose last beat had not been written is
  discarded, and a record that the core has begun to read is read completely. The completion FIFO
  keeps its entries. Its core side sees the count of completions that the host has taken, not the
  count loaded into the port register, so the entry in the port register stays stored, and the hif
  side's read pointer falls back to that count when it stops. A completion dropped from the port
  register is therefore offered again after the reset, and each completion leaves once. The core side
  reports the reset (``hif_reset_seen``), which sets the ingress pause and ``STATUS`` bit 3.
* ``rst_core_n`` alone: both FIFOs are emptied, the RSN counter restarts at 0, and the ingress pause
  and the quiet time start. Beats that the hif side accepted before it saw the request are discarded.
* ``rst_ring_n`` alone: the ring node returns to idle without a response for a request in
  progress. The CSR side drops its acknowledge once the request falls. The registers keep their
  contents.

After a reset the host starts again with the first beat of a record.

Quiet time and pause
^^^^^^^^^^^^^^^^^^^^

The top holds three core registers. ``core_quiet`` is set by the core reset and falls
``QUIET_CYCLES`` cycles after the reset ends (1,024 in ``borkum_rtx``, 2,048 in ``borkum_rtx_lr``). ``ingress_pause`` is set by the core reset and by a hif reset, and is cleared
by a write of 1 to ``CTRL.resume``. A hif reset reported in the cycle of a resume keeps the pause.
``STATUS`` bit 2 is set by the core reset and bit 3 by a hif reset, and both are cleared by the
resume. The ingress core side reads no record while either ``core_quiet`` or ``ingress_pause`` is
1, and both are synchronized to the hif side, where they keep ``rec_ready`` low.

A hif reset reaches the top in two ways. Either FIFO reports it (``hif_reset_seen``) when its core
side sees ``hif_req`` while running, and ``hif_rst`` itself is synchronized into the core domain
(``u_sync_hif_rst``) and counts as a hif reset in every cycle in which it is high. The FIFOs cannot
report a hif reset that overlaps a core reset and outlasts it, because their core side only leaves
the handshake after ``hif_req`` falls. The synchronized level is still high when the core reset
ends, so bit 3 is set. A core reset alone leaves ``hif_rst`` low, and ``hif_req`` is then only the
answer to ``core_req``, so bit 3 stays 0. A hif reset that ends inside a core reset sets bit 3 only
if its synchronized level is still high when the core reset ends, that is within about three
``clk_core`` cycles. When all three resets are released together, as at power-on, ``hif_rst``
ends after ``core_rst`` (three ``clk_hif`` cycles against three ``clk_core`` cycles), so bit 3 is
set as well.

Ingress FIFO
~~~~~~~~~~~~

The FIFO holds 64 beats of 256 bits in four ``rtx_regfile_64x64`` (``u_rf0`` holds bits 63:0 up to
``u_rf3`` with bits 255:192). They are written on ``clk_hif`` and read on ``clk_core`` at the same
address.

Host-interface side
^^^^^^^^^^^^^^^^^^^

A beat is taken on an edge with ``rec_valid`` and ``rec_ready`` at 1 into the port register, and is
written into the regfiles on the next edge. ``rec_ready`` is registered. It is high only while the
FIFO, counted from the beats taken and the core's read pointer, has room for the beat that may be
taken in the cycle it falls, so the FIFO holds exactly 64 beats when it is full.

The first beat of a record gives its length in byte 0. A length above 32 makes a two-beat record,
and a flag per beat address records this for the core. Only whole records are published to the core,
as a 7-bit Gray-coded count that steps by one per record. The beat pointer is not crossed, because a
two-beat record moves it by two and its Gray code would change in two bits at once. The core's read
beat pointer steps by one per cycle and comes back to the hif side in Gray code.

Core side
^^^^^^^^^

The read controller keeps its own beat pointer and a count of records read. A record is read when a
whole record is in the FIFO, the packer admits it (``fresh_ready``), the store has slots
(``alloc_ok``), the quiet time and the pause are over, and the link is running. The packer holds
``fresh_ready`` low while the path behind the read is backed up so far that the record could miss
its latency bound, so the record waits in the FIFO instead (forward path, read admission). Cycle
numbers below are those of the forward path, in which cycle k is the cycle after ``fresh_rd``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - k-1
     - ``fresh_rd`` and ``alloc_take`` high, regfile address and read enable applied, ``alloc_two`` from
       the record's two-beat flag, ``alloc_slot`` taken, RSN counted. The regfile samples at the end
   * - k
     - For a two-beat record the second beat is read. Beat 1 is at the regfile output
   * - k+1
     - Beat register holds beat 1 (``beat_first`` = 1) with its clamped length, RSN and slot.
       ``cnt_len_error`` pulses for a length outside 8 to 64. ``rf_rdata`` holds beat 2
   * - k+2
     - Beat register holds beat 2 (``beat_first`` = 0) with the slot of beat 1 plus one

No record read starts in cycle k after a two-beat read, so both beats of a record are read in
consecutive cycles. The RSN counts from 0 after a core reset and is shown as ``NEXT_RSN``. A length
below 8 is taken as 8 and a length above 64 as 64 in ``beat_len``.

Completion FIFO
~~~~~~~~~~~~~~~

The completion FIFO holds 16 completions of 64 bits in gated flops, written on ``clk_core`` and read
on ``clk_hif`` through 5-bit Gray pointers. ``cq_ready`` is registered and counts the entry that a
push in the cycle it falls will need. On the hif side the port register loads when
``!cpl_valid | cpl_ready``, taking the next entry if there is one. ``cpl_ready`` goes straight to
this load enable, so one completion leaves in every ``clk_hif`` cycle while ``cpl_ready`` is 1 and the
FIFO is not empty. Completions leave in the order they were pushed.

Register ring
~~~~~~~~~~~~~

The ring node registers the ring word at the port, and its output register takes either the word
(forwarded one ``clk_ring`` cycle later), an empty slot, an error answer or a pending response. The
ring word and the register map are given in the interface document, under Register ring and
Registers.

A request for this node is taken when the node is idle, has no response waiting, sees the CSR
acknowledge low and sees the core ready. The node then holds ``csr_req`` high with the write flag,
address and the low 16 bits of the write data until the acknowledge arrives. In the core domain the
request passes ``rtx_sync``, the access is made two cycles later, and the read data and error are
held with ``csr_ack`` until the request falls. The response goes out in the first empty slot. A
request is answered at once, in its own slot, with the error bit and data 0 in three cases: while
another request is being served, while the core is not ready, and when the core becomes not ready
while a request waits, in which case the error answer takes the first empty slot.

The core is ready from the first cycle after a core reset in which the request is seen low. A
request that was cut off by the core reset is therefore never served after it, even when the reset
is short.

A read of ``CTRL`` returns an error. Write data bits 31:16 are ignored by every register.
``cfg_tick_div`` is the register value, and its user takes 0 as 1. ``STATUS`` bits 15:8 are the ack
table's live entry count, saturated at 255, and bit 16 is the scheduler's ``retx_pending``. Each
counter increments on a registered pulse from its unit and wraps.
