SLVT cells of the clock tree stage
==================================

Every SLVT cell of both grades other than the fillers is placed by the clock tree stage. Besides the
tree buffers these are clock gates and three ``OA222x2_ASAP7_75t_SL`` cells. The three OA222x2 cells are the clock muxes of
``rtx_clock_mux`` (``u_clk_core_mux``, ``u_clk_hif_mux`` and ``u_clk_ring_mux``), which synthesis
flattens into one cell each. Each sits at the root of its domain's tree and is on a clock path in both
modes. The tree builder made them SLVT when it sized the cells of the clock network, because the stage
allows every SLVT cell while the tree is built.

SLVT cells other than fillers in the final DEF files, the same instances as after the clock tree
stage:

===============  ============  ===========  ==========  =======
Grade            Buffers       Clock gates  OA222x2     Total
===============  ============  ===========  ==========  =======
1.0 GHz          556           31           3           590
1.1 GHz          576           20           3           599
===============  ============  ===========  ==========  =======

The clock muxes
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 20 18

   * - RTL instance
     - 1.0 GHz grade, place (um)
     - 1.1 GHz grade, place (um)
     - Output net (1.0 GHz; 1.1 GHz)
     - Clock pins below
   * - ``u_clk_core_mux``
     - ``_059065_`` at 75.546, 225.180, R0
     - ``_064327_`` at 75.546, 225.180, R0
     - ``_017952_``; ``_022942_``
     - 13,742 flops, 10 macro pins, 51 clock gates
   * - ``u_clk_hif_mux``
     - ``_059066_`` at 2.268, 110.430, R180
     - ``_064328_`` at 2.268, 110.430, R180
     - ``_017953_``; ``_022943_``
     - 488 flops, 4 macro pins
   * - ``u_clk_ring_mux``
     - ``_070807_`` at 60.588, 224.910, MX
     - ``_073440_`` at 60.588, 225.180, MY
     - ``_029445_``; ``_031940_``
     - 182 flops

The places are those that the clock tree stage gives each mux beside its port. Each output drives the
root buffer of its tree alone. The macro pins below ``clk_core`` are the six SRAM clocks and the four
register file read clocks, and those below ``clk_hif`` are the register file write clocks. The counts
are the same in both grades.

The RTL mux is ``assign clk_out = sel ? clk1 : clk0``, with ``sel`` on ``scan_mode``. Synthesis maps
it to OA222x2, Y = (A1 | A2) & (B1 | B2) & (C1 | C2), with these inputs:

=====  ==============================  ============================================
Pin    Signal                          Driver in the 1.0 GHz layout (core mux)
=====  ==============================  ============================================
A1     ``scan_mode`` inverted          ``_058558_`` INVx1_ASAP7_75t_R
A2     ``scan_clk``                    ``clkbuf_leaf_0_scan_clk`` BUFx16f_ASAP7_75t_SL
B1     ``scan_mode``                   port ``scan_mode``
B2     domain clock                    ``clk_core_port6652`` BUFx4_ASAP7_75t_SL
C1     ``scan_clk``                    ``clkbuf_leaf_0_scan_clk``
C2     domain clock                    ``clk_core_port6652``
=====  ==============================  ============================================

The C term (``scan_clk`` or the domain clock) is the consensus term that keeps the mux free of
hazards, as the constraints' comments state. In the other muxes the select nets reach A1 and B1
through the select buffer and repair's inverters, with the same polarity. The synthesized netlists of
both grades hold all three muxes as ``OA222x2_ASAP7_75t_R``, since synthesis uses RVT and LVT only.

Why SLVT
--------

The master of each mux at each stage, read from the stage DEF files:

===================================  =========================================
Stages                               Master of all three muxes, both grades
===================================  =========================================
synthesis to detailed placement      ``OA222x2_ASAP7_75t_R``
clock tree to final                  ``OA222x2_ASAP7_75t_SL``
===================================  =========================================

The clock tree stage lifts the bar on every cell of the clock tree's threshold voltage
(``unset_dont_use *_ASAP7_75t_$CLOCK_VT``), not on the tree buffers alone. The router's tree builder
sizes every cell of the clock network by its load, which its manual describes as always on.
OA222x2 comes in one drive strength, so the only change open to it is the threshold voltage. Repair
bars SLVT again, so it adds none and keeps the cells that the tree stage placed.

To confirm this, the tree was built twice on a copy of the 1.1 GHz grade's detailed placement
database, with the stage's tree options, 4 threads and without the stage's mux placement and port
buffers:

================================================  ==========================  ================
SLVT allowed                                      Clock muxes                 Clock gates (51)
================================================  ==========================  ================
every SLVT cell, as in the stage                  ``OA222x2_ASAP7_75t_SL``    40 SLVT, 11 LVT
the four tree buffers of ``CLOCK_BUFFERS`` only   ``OA222x2_ASAP7_75t_L``     49 LVT, 2 RVT
================================================  ==========================  ================

The tree builder takes the fastest threshold voltage that it is allowed. In the routed 1.1 GHz layout
(SS, extracted parasitics, functional mode, early derate), the core mux's delay on the clock path is
32.1 ps as SLVT. With the master changed in the timer alone it would be 39.2 ps as LVT and 52.2 ps as
RVT, and the other two muxes differ alike. The SLVT mux thus takes about 20 ps out of every tree
against the RVT cell of synthesis, which the run record Clock tree insertion delay measured at 50 ps
in the first tree.

Clock paths
-----------

In functional mode ``scan_mode`` and ``scan_clk`` are held at 0, so B2 and C2 carry the domain clock
and Y carries ``clk_core``, ``clk_hif`` or ``clk_ring``. In shift mode ``scan_mode`` is held at 1 and
the functional clocks at 0, so A2 and C1 carry ``scan_clk`` and each mux passes it into its tree. The
timer marks the pins so in both grades. Arrival at the mux output on the capture side at SS (early
derate):

===============  ===================  ===================  ===================
Grade, mode      core mux, ps         hif mux, ps          ring mux, ps
===============  ===================  ===================  ===================
1.0 GHz, func    55.0 (``clk_core``)  55.5 (``clk_hif``)   55.3 (``clk_ring``)
1.0 GHz, shift   86.4 (``scan_clk``)  170.6                236.7
1.1 GHz, func    55.0                 55.2                 55.9
1.1 GHz, shift   83.7                 191.0                231.3
===============  ===================  ===================  ===================

The shift figures include the small tree that the tree builder puts on ``scan_clk`` to reach the three
muxes, which lie at the north edge (core, ring) and the west edge (hif).

The clock gates are the ``ICGx1_ASAP7_75t_R`` cells of ``rtx_clock_gate``, resized by the tree builder
in the same way. So the tree buffers are not the only SLVT cells of the block, as the run record Clock
tree insertion delay puts it. The share stays at 0.91% and 0.94% of the cells, against a limit of
25%. Nothing was changed. If SLVT is to be kept to the tree's buffers, the stage would lift the bar
for ``CLOCK_ROOT_BUFFER``, ``CLOCK_BUFFERS``, ``CLOCK_PORT_BUFFER`` and ``SRAM_CLOCK_BUFFER`` only. The
muxes would then be LVT, about 7 ps slower at each root, and the tree would be built anew. That was
not tried in the flow.

What was run
------------

The routed databases could not be opened in OpenROAD (``incompatible database schema revision 0.139 >
0.129``). The final DEF of each grade was therefore read in OpenROAD, with the kit's LEF files, the SS
Liberty of the three threshold voltages, the final SPEF and the SDC of one mode at a time, on 4
threads. Masters at each stage were read from the stage DEF files. The 1.0 GHz grade's stage files
before routing are from a later run of its build folder than its final DEF, but they give the same
instance names, masters and places of the muxes. The 1.1 GHz grade's stage files all come from one
run. The two tree builds ran in the router on 4 threads, against the flow's 8, so their trees and
clock gate counts are not the stage's. Only the muxes' masters were compared. Sign-off was not run,
and the hold and setup effect of an LVT mux was not measured.
