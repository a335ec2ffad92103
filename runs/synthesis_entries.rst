Synthesis size and the choice of ENTRIES
========================================

The first synthesis of the whole RTL, at the planned ``ENTRIES`` of 256, gave far more cells and flops
than the plan's 50,000 and 11,000. The requirements accept 160 to 256 entries and ask for about 50,000
placed instances, so the entry count was set by the cell count.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``ENTRIES``
     - Cells
     - Flops
     - ``clk_core`` flops
   * - 256
     - 66,465
     - 16,122
     - 15,452
   * - 160
     - 55,430
     - 14,382
     - 13,712

The ack table holds 16 flops an entry, so 96 fewer entries remove 1,536 of its flops and about 11,000
cells of its decode, merge and read logic. At 160 entries the placed design holds 64,971 instances, 5,184 of them tap cells and
ten macros, the nearest to the planned size that the accepted range allows. ``ENTRIES`` is 160 in
``rtl/borkum_rtx.sv``.

The largest flop counts at 160 entries are the packer (4,508, of which the four-record fresh queue takes
about 2,200), the ack table (2,980), the store (1,738), the completion FIFO (1,159) and the completion unit
(1,074). The 13,712 ``clk_core`` flops do not fit fourteen scan chains of at most 900, so the block has
sixteen ``clk_core`` chains of 857 and one chain each for ``clk_hif`` (488) and ``clk_ring`` (182).

Placed timing at SS with ideal clocks, scan flops and clock gates was met in both runs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ENTRIES``
     - ``clk_core`` WNS
     - ``clk_hif`` WNS
     - Crossings
     - Worst path
   * - 256
     - +74.8 ps
     - +364.6 ps
     - +366.3 ps
     - ack table decode to ``ack_marked``
   * - 160
     - +73.9 ps
     - +332.7 ps
     - +380.2 ps
     - ack table decode to ``ack_marked``

Not checked in these runs: the clock tree, hold, routing and every sign-off check but the early one.
