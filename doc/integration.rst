Integration
===========

Borkum-RTX is handed to the NIC top as one hard block, ``borkum_rtx``, of 151.740 x 227.610 um with its
ten SRAM macros inside. ``make handoff`` builds the views of each speed grade from its own routed
database, and every timing figure below names the grade and the layout run that it comes from.
The long-reach derivative ``borkum_rtx_lr`` has an outline, pins and interface times of its own, which
are given in `Integration of the long-reach derivative <integration_lr.rst>`_.

Speed grades
------------

The block comes in two speed grades, ``borkum_rtx`` with ``clk_core`` at 1.0 GHz (release 1.0) and
``borkum_rtx-g1100`` with ``clk_core`` at 1.1 GHz, which is built by ``make GRADE=g1100``. Both have the
same outline, pins and function, so either can be placed where the other was. ``clk_hif`` stays at
800 MHz and ``clk_ring`` and ``scan_clk`` at 100 MHz in both. Every time that the block counts in
``clk_core`` cycles is shorter at 1.1 GHz, and the interface document (section Cycle-counted times)
gives each of them in ns for both grades.

For the NIC top the binding one is the fabric drain after a core reset. The fabric must deliver or drop
every flit, ack and credit sent before a core reset within 1,024 ``clk_core`` cycles of the rise of
``rst_core_n``. The quiet time ends three cycles later, after the reset synchronizer, and these cycles
are kept as margin.

.. list-table::
   :header-rows: 1
   :widths: 24 16 26 34

   * - Grade
     - ``clk_core`` period
     - Minimum ``rst_core_n`` (32 cycles)
     - Fabric drain bound (1,024 cycles)
   * - ``borkum_rtx``
     - 1.000 ns
     - 32.00 ns
     - 1,024 ns
   * - ``borkum_rtx-g1100``
     - 0.909 ns
     - 29.09 ns
     - 931 ns

Both bounds are above the 600 ns fabric round trip that the record store is sized for (Borkum-RTX
specification, section Sizes). A fabric that takes 1,000 ns to drain is still correct for
``borkum_rtx`` only. At 1.1 GHz an old ack that arrives 950 ns after the reset is applied to the new
packet of the same sequence number and completes records that were never delivered.

In release 1.5 each grade is a new layout, run from the RTL that holds the read admission (section
Read admission) and the mends of this release. Each grade has its own layout and hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Level
     - ``clk_core``
     - Hand-off views
   * - ``borkum_rtx``
     - 1.0 GHz
     - ``build/handoff`` (``make handoff``)
   * - ``borkum_rtx-g1100``
     - 1.1 GHz
     - ``build/g1100/handoff`` (``make GRADE=g1100 handoff``)

Both grades are laid out on the outline, macro places, pins and supply grid of release 1.0. Every
abstract measures 151.740 x 227.610 um and carries the same 794 LEF pins on the same layers and at the
same places, which ``make check-pins`` checks against the pins of release 1.0
(``flow/grades/released_floorplan/pins.lef``), so a grade of release 1.5 drops into the place of any
earlier level without a new floorplan.

The released levels are built from commit ed19df9 (release 1.4), each with its own views: the layouts
of ``borkum_rtx`` and ``borkum_rtx-g1100`` (runs ``spares_base_g1000`` and ``spares_base_g1100``), their
metal-only ECO revisions ``borkum_rtx-eco`` and ``borkum_rtx-g1100-eco`` (runs ``eco_metal_g1000`` and
``eco_metal_g1100``), and revision 3, ``borkum_rtx-r3`` and ``borkum_rtx-g1100-r3``, a functional ECO of
each released layout (run ``admission_r3``). The run records Spare cells in the base and Metal-only ECO
describe those layouts.

Against release 1.4 the top and its driver see these changes of function:

* ``ID`` reads revision 4 (section Identifier).
* A host-interface reset alone no longer empties the completion FIFO. A completion not yet taken by the
  host is offered after the reset, and the records below ``NEXT_RSN`` are kept, sent and completed
  exactly once (interface document, section Resets).
* An ``IDLE_CLOSE`` written lower than the time that the open packet has already waited closes that
  packet at once.
* Records of every length from 8 to 64 bytes hold 204.8 Gb/s at the 600 ns round trip, since the slot
  allocator holds fewer candidates (specification, section Slot allocation).

Views
-----

Each grade's hand-off folder holds the same files, all named for ``borkum_rtx``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``borkum_rtx.gds``
     - Layout with the standard cells merged. The SRAM macros are placed as empty cells of their own
       names, because the kit has abstracts only, and their layouts come from the top's macro library
   * - ``borkum_rtx.lef``
     - Abstract with the pins, the routing obstructions and the supply straps. Its size is the GDS
       outline
   * - ``borkum_rtx_func_SS.lib`` to ``borkum_rtx_shift_FF.lib``
     - Timing models of each mode (``func``, ``shift``) at SS, TT and FF, with the clock insertion delay
       in every arc, each written in a session that holds only that corner's cell libraries. Setup and
       hold checks include the block's derates and clock-to-output arcs do not, so the top applies the
       block's 5% late and early derates to the model. An output's tables count its whole net, the
       pin's own capacitance included
   * - ``borkum_rtx.v``
     - Routed netlist with the scan flops and stitched chains, without filler cells
   * - ``borkum_rtx_nominal.spef``
     - Extracted parasitics. The kit has one set of RC rules (nominal), which serves every corner
   * - ``borkum_rtx_func_SS.sdc`` to ``borkum_rtx_shift_FF.sdc``
     - Constraints of each mode at each corner, for the netlist or the timing model of the same mode
       and corner. They source no file and name only ports, clocks and library cells. Each port delay
       counts from the clock at its port, so it holds the block's budget plus that corner's clock
       latency to the register that the budget counts from. Output delays lack the reconvergence
       credit of the block's own timing. On the functional outputs that ``make compare-views`` reads,
       this made setup and hold 12.7 to 24.1 ps tighter in release 1.3's layout of ``borkum_rtx`` (run
       ``spares_base_g1000``) and 14.1 to 27.4 ps in that of ``borkum_rtx-g1100`` (run
       ``spares_base_g1100``), over the three corners
   * - ``borkum_rtx_offsets.tsv``
     - Scheduled clock offsets, one row per macro clock pin with its clock, its offset (0 where none is
       scheduled) and the reason
   * - ``borkum_rtx_scan_chains.tsv``
     - Each scan chain with its domain, its ``scan_in`` and ``scan_out`` ports, its length and its flops
       in shift order from ``scan_in``
   * - ``borkum_rtx_spares.tsv``
     - Every spare cell with its cell, place, the clock of its flops and whether an ECO has used it
   * - ``MANIFEST.tsv``
     - Size and SHA-256 checksum of every file above, the commit it was built from and whether the
       working copy held changes

The timing models are written from constraints without ``set_driving_cell``, because the driver of the
clock port would otherwise be counted into every arc. Paths that touch an SRAM rest on the macros'
typical-only timing views, so the models' arcs through them are estimates.

Spare cells and metal-only ECOs
-------------------------------

The base layers of both grades carry about 100 groups of spare cells (105 in ``borkum_rtx``, 108 in
``borkum_rtx-g1100``, release 1.4), so that a fault found after the base masks are made can be mended in
metal and vias alone. A group holds a NAND2, a NOR2, two inverters, an AOI22, an OAI22, an XOR2, an XNOR2,
a BUFx4, two scan flops and a tie cell, with every input tied low and every output open. The groups sit on
a regular grid over the standard-cell area, denser by the ack table, packer, scheduler, timeout and
registers, and never in a macro halo or pin channel. Every register outside the pin channels has a group
within 20 um, and every CSR register three. Their flops sit on the clock of their area (``clk_core``, or
``clk_hif`` by the ingress FIFO and ``clk_ring`` by the ring node) and are outside the scan chains, so
they add no scan cells and change no chain of ``borkum_rtx_scan_chains.tsv``. The spare list of the
hand-off names each one.

A spare cell is a leaf cell like any other for the top. Its outputs are open, and its flops are clock
sinks of the block's own tree, counted in the insertion and skew figures. Tools that flag floating
outputs or undriven loads at the top see none, because the inputs are tied inside the block.

A metal-only ECO keeps every cell in its place, fillers included, and changes only wires and vias of
M2 to M7. Its revision has the same outline, pins, supply grid, macro places and scan chains as its
base, so it drops into the top without a new floorplan or abstract placement. It ships its own GDS,
routed netlist, SPEF, timing models, LEF and constraints, each built and checked as the base's
(``make eco-handoff``), and the top must take all of them together, because the netlist and the SPEF
change with the function. The ECO scripts are kept in the tree but outside the build and CI, and the
revisions of the released layouts are built with them at commit ed19df9. The procedure is:

#. The fix is written against the RTL with a bench case that fails on the base, and the change is
   written in the kinds of the spare mix (Borkum-RTX specification, section ECO).
#. ``make eco-premap`` proves the change equal to the patched RTL as new cells and times it at the
   grade's period.
#. ``make eco-function`` maps it onto free spares within 20 um, routes only its nets, and fails if any
   other net or any cell moved. The ECO's netlist is proved equal to the patched RTL.
#. Sign-off judges the revision with the frozen check holding base layers, pins and outline.

Read admission
--------------

With ``IDLE_CLOSE`` at 0 behind a backlog, the first count of the packer's read admission holds reads that
the flit queue has room for once a packet has closed, so short packets would leave below the egress and
window bounds. The packer therefore also admits a read on a second count (module ``rtx_read_recount``,
register ``fresh_more``), which the ingress FIFO ORs with ``fresh_ready`` (Borkum-RTX specification,
section Read admission, Second count). The fresh latency of 8 ``clk_core`` cycles and the port-to-port
latency are those of the earlier releases.

64-byte records make packets of two beats, and 32-byte and 64-byte records in turn make packets of three
beats. The table gives the derived bounds and rates of these mixes at each grade's bench period (0.908 ns
for the 1.1 GHz grade), as the Borkum-RTX specification derives them (section Read admission, Rates of
short packets). The goal of each grade's sign-off is 95% of the least of the egress, window and ingress
bounds. The measured rates are in the run record of the read admission (run ``admission_r3``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Grade, mix (derived, Gb/s)
     - Egress
     - Window
     - Ingress
     - Goal
     - First count alone
     - Rate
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

An ``IDLE_CLOSE`` of 0 therefore costs no rate through the read admission for packets of two and three
beats. Two limits remain. The egress limits short packets because the header and the CRC take a larger
share of their flits, and the window binds where packets average fewer than 3.2 beats (Borkum-RTX
specification, section Long-reach derivative, Window limit). The levels of releases 1.0 to 1.3 and their
ECO revisions have the first count alone and its rates. A larger ``IDLE_CLOSE`` still helps where records
arrive behind a backlog, since they then fill packets of eight records, at which neither limit binds.

Identifier
----------

``ID`` (ring address 0x00) names the level and its revision in bits 7:0, by which driver software tells
them apart. Bit 7 marks the long-reach derivative and bits 6:0 give the revision. Both grades of one
revision read the same value. The levels of release 1.5 read revision 4.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Level
     - ``ID``
   * - ``borkum_rtx``, ``borkum_rtx-g1100`` (release 1.5)
     - 0x52545804
   * - ``borkum_rtx_lr`` (release 1.5)
     - 0x52545884
   * - ``borkum_rtx``, ``borkum_rtx-g1100`` (releases 1.0 to 1.3)
     - 0x52545801
   * - ``borkum_rtx-eco``, ``borkum_rtx-g1100-eco`` (revision 2)
     - 0x52545802
   * - ``borkum_rtx-r3``, ``borkum_rtx-g1100-r3`` (release 1.4)
     - 0x52545803
   * - ``borkum_rtx_lr`` (release 1.3)
     - 0x52545881
   * - ``borkum_rtx_lr-r3`` (release 1.4)
     - 0x52545883

The derivative has no revision 2.

Placement and orientation
-------------------------

The block may be placed in R0, MY, MX or R180. Its west and east pins are on the horizontal layers M4
and M6 and its north pins on the vertical layers M5 and M7, so a quarter turn would leave every pin on
an edge that its layer runs along, and is not allowed. The origin must put the pins on the top's
routing tracks, and mirrored copies need the same care, since a mirror moves each pin to the other
side of its track grid.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Orientation
     - Pins
   * - R0
     - Host interface (``rec_*``, ``cpl_*``, ``clk_hif``, ``rst_hif_n``) west, fabric (``flit_*``,
       ``ack_*``) east, ring, test, ``clk_core``, ``clk_ring`` and the other resets north
   * - MY
     - Host interface east and fabric west. The north pins stay north in mirrored order, so
       ``ring_out_*`` lies west of ``ring_in_*``
   * - MX
     - As R0, with the north pins on the south edge
   * - R180
     - As MY, with the north pins on the south edge

Pins and supplies
-----------------

West and east pins are on M4 and M6, north pins on M5 and M7, each bus spread over both layers. In R0
the ring input ``ring_in_*`` spans x = 63.2 to 75.5 um on the north edge and ``ring_out_*`` x = 76.2 to
88.5 um. Signals inside the block use M2 to M7. The abstract obstructs M1 to M9 over the whole block,
so the top routes no signal across it.

``VDD`` and ``VSS`` are pins on M9 and M8. On M9 each net has seven vertical straps of 1.6 um at a
pitch of 21.6 um over the full height (``VDD`` centred at x = 9.36 um and every 21.6 um after it,
``VSS`` 3.2 um west of each). On M8 each net has eleven horizontal straps of 1.6 um at the same pitch
over the full width (``VDD`` centred at y = 9.36 um, ``VSS`` at y = 6.16 um). The top feeds the block
through its M9 straps, with its own M9 straps or bump connections landing on the block's M9 pin shapes.
The block adds no straps above M9, and the top must not place M9 wires of the other net over them.

Static drop
-----------

With ideal supplies on its M9 pins, each grade drops as below at its sustained workload at TT. The
figures come from the release 1.2 sign-off of each grade (runs ``release_1_2_g1000`` and
``release_1_2_g1100``), repeated in the release 1.3 run on the same layouts (runs
``release_1_3_f1c0992_g1000`` and ``release_1_3_f1c0992_g1100``), whose final DEF equals release 1.2's
and whose report gives the drop in mV. They are estimates, since the macros have typical-only power
views and the requirement's figures of 4.0, 2.5 and 2.0 mW a macro.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``borkum_rtx``
     - ``borkum_rtx-g1100``
   * - Power at TT, of it in the macros
     - 83.9 mW, 66.2 mW
     - 87.2 mW, 68.9 mW
   * - Worst drop on ``VDD``
     - 8.97 mV (1.28%)
     - 9.32 mV (1.33%)
   * - Worst drop on ``VSS``
     - 8.21 mV (1.17%)
     - 8.52 mV (1.22%)
   * - Left of the 3% per rail to the top's grid and bumps
     - 1.72% (12.0 mV)
     - 1.67% (11.7 mV)

On both rails of both grades the worst drop lies at the register file ``u_ingress.u_rf0.u_mem``. The
ingress register files draw four to six times the power per area of the SRAMs (run ``ir_base``). The
figures are those of release 1.3's layouts.

Timing at the ports
-------------------

The block was closed with these external delays at its ports, on the clock of each port, at SS and FF
with 5% on-chip variation. Every input drives a flop and every output comes from one, except
``cpl_ready`` (see the interface document, section Ports). The hand-off SDC of each mode and corner
holds these budgets, counted from the clock at the port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``rec_*``, ``cpl_*``
     - ``clk_hif``
     - 0 ns, 0.5 ns
     - 0 ns, 0.5 ns
   * - ``flit_*``, ``ack_*``
     - ``clk_core``
     - 0 ns, 0.5 ns
     - 0 ns, 0.45 ns
   * - ``ring_*``
     - ``clk_ring``
     - 0 ns, 4 ns
     - 0 ns, 4 ns
   * - ``scan_*`` in functional mode
     - ``clk_core``
     - 0 ns, 0.5 ns
     - 0 ns, 0.45 ns
   * - Every port in shift mode
     - ``scan_clk``
     - 0 ns, 4 ns
     - 0 ns, 4 ns

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The top's wires to the pins count
against these delays. The resets are timed by a maximum delay of 0.8 ns from the port, without a
clock budget. Both grades were closed with the same budgets in ns, so at 1.1 GHz the top's share of a
``clk_core`` path is unchanged and the block's share is 91 ps shorter.

Register ring between instances
-------------------------------

The four instances are joined in one ring on their north edges: ``ring_out_valid`` and
``ring_out_data`` of each instance drive ``ring_in_valid`` and ``ring_in_data`` of the next, and the NIC's
ring enters the first and leaves the last. All four run on one ``clk_ring`` of 100 MHz. Each block was
closed with its ring inputs arriving up to 4 ns after the clock at its own ``clk_ring`` pin, and with up
to 4 ns left outside for its ring outputs.

The figures below are read from the functional timing models at SS and FF in each grade's hand-off
(``make integration-figures``, with ``GRADE=g1100`` for the 1.1 GHz grade), and are those of release
1.3's layouts. Every arc is taken at 0 ps
slew on the clock and data pins, because the models are written without a driving cell, and an output
at 5 fF plus its pin's own capacitance. The clock-to-output figures hold the clock insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, ps
     - ``borkum_rtx``, run ``spares_base_g1000``
     - ``borkum_rtx-g1100``, run ``spares_base_g1100``
   * - Latest clock to ``ring_out_*`` at SS
     - 312.9
     - 313.5
   * - The same with the 5% late derate
     - 328.6
     - 329.1
   * - Link budget, 4,000 less the derated clock to output
     - 3,671.4
     - 3,670.9
   * - Earliest change of ``ring_out_*`` at FF
     - 136.0
     - 143.8
   * - Largest hold of ``ring_in_*`` at FF
     - 26.4
     - 28.3
   * - Receiver lag, earliest change less hold and 8 ps uncertainty
     - 101.5
     - 107.6
   * - Receiver lag with the 5% early derate on the output
     - 94.7
     - 100.4

A link between neighbours has the link budget for its wire and for the lateness of the sender's
``clk_ring`` pin against the receiver's, within the 4 ns that each side assumed. On hold, the
receiver's ``clk_ring`` pin may lag the sender's by the earliest ring output less the largest ring
input hold and the 8 ps hold uncertainty. A top that times the models with the block's 5% early derate
(section Views) sees the smaller lag of the last row. Placed side by side in R0, neighbours' ring pins
are about 139 um apart plus the gap between the blocks. The delay of that route is the top's to time,
and no figure for it was taken from this block.

Clocks
------

Each of ``clk_core``, ``clk_hif`` and ``clk_ring`` enters at its pin, passes a port buffer and the scan
clock mux, and feeds its own tree. The ``clk_core`` insertion delay, from the pin to the registers
without derate, is the figure that the MAC shim is balanced with. It is read on each grade's routed
layout with its extracted parasitics, at SS by ``make clock-targets`` and at TT and FF by ``make
clock-corners``. The two grades have trees of their own, so the top balances the shim against the
grade that it places. The figures below are those of release 1.3's layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Grade, run
     - Corner
     - Latest register, ps
     - Mean of registers, ps
     - Skew, ps
   * - ``borkum_rtx``, ``spares_base_g1000``
     - SS
     - 293.8
     - 284.3
     - 59.6
   * - ``borkum_rtx``, ``spares_base_g1000``
     - TT
     - 228.6
     - 221.9
     - 42.2
   * - ``borkum_rtx``, ``spares_base_g1000``
     - FF
     - 195.9
     - 189.0
     - 32.3
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - SS
     - 288.1
     - 278.3
     - 60.6
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - TT
     - 227.4
     - 218.1
     - 41.7
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - FF
     - 195.8
     - 186.4
     - 31.1

No clock pin of either grade has a scheduled offset in release 1.3's layouts (``borkum_rtx_offsets.tsv``). The timing models carry
each clock's insertion delay in their arcs, so a top that reads the models balances against them
directly. The three functional clocks are asynchronous to each other. Every crossing is inside the
block, through Gray-coded pointers or two-flop synchronizers, so the top needs no constraint between
them.

Test
----

In shift mode ``scan_mode`` is 1 and every domain runs on ``scan_clk`` (100 MHz), and ``scan_en``
selects the scan path of every flop, so shift and capture cycles both run on ``scan_clk``. The tester
drives ``scan_in``, ``scan_en`` and the data inputs up to 4 ns after the ``scan_clk`` edge at the pin and
samples ``scan_out`` and the data outputs no earlier than 4 ns before the next edge, with 0 ns of hold
on both. In either grade the eighteen chains run from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Flops
   * - 0 to 15
     - ``clk_core``
     - 858 or 859 each (13,742 in all, release 1.4)
   * - 16
     - ``clk_hif``
     - 488 (release 1.4)
   * - 17
     - ``clk_ring``
     - 182

A pattern load takes 859 shift cycles (release 1.4), 8.59 us at 100 MHz. The order of each chain, flop by
flop from ``scan_in``, is in ``borkum_rtx_scan_chains.tsv``. Each chain keeps the flops of one leaf clock
cell together, so chain order is not by location. The SDFH scan flop has only an inverted output, so
the chains invert between neighbours. In functional mode ``scan_mode`` and ``scan_en`` must be held at
0, and ``scan_out`` is not meaningful.

Resets
------

``rst_core_n``, ``rst_hif_n`` and ``rst_ring_n`` are asynchronous active-low inputs, synchronized inside
the block. Their minimum lengths are 32 ``clk_core``, 32 ``clk_hif`` and 4 ``clk_ring`` cycles, with the
clocks running, and the interface document (section Resets) gives what each does alone. No order is
required. When two resets overlap each has the effect it has alone, except ``STATUS`` bit 3 as the
interface document gives it, and a crossing between two domains
stays in reset until both are out. After a core or host-interface reset the host must read ``NEXT_RSN``
and write ``CTRL.resume`` before ingress starts again, and since both go over the register ring,
``rst_ring_n`` must have ended first. After a core reset the block drops acks and opens no
packet for a quiet time of 1,024 ``clk_core`` cycles, and the fabric must deliver or drop every packet
sent before the reset within that time.
