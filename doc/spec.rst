Borkum-RTX specification
========================

Borkum-RTX is the partial-retransmit engine of one 200G port of the NIC. It takes PGAS records from the
host transport on the west edge, packs them into CRC-protected packets of 256-bit flits for the fabric on
the east edge, keeps every record until the fabric acknowledges it, and replays only the records that were
lost. It is one flat block, ``borkum_rtx``, in ASAP7 at 1.0 GHz. The ports, formats and registers are
given in the interface document, and this specification refers to it for them. The long-reach derivative
``borkum_rtx_lr`` is the same design sized for a fabric round trip of 1,200 ns, and its differences are
given under `Long-reach derivative`_.

Sizes
-----

The main sizes follow from the port rate and the fabric round trip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Derivation
   * - Ingress rate
     - 204.8 Gb/s
     - One 256-bit beat per ``clk_hif`` cycle of 1.25 ns
   * - Record store
     - 512 slots, 16 KiB
     - A 600 ns round trip at one beat per 1.25 ns holds 480 slots. The other 32 slots (40 ns) cover the
       block's own latency from store write to store free
   * - Ingress FIFO
     - 64 beats
     - Four 64 x 64 register files side by side, enough for the crossing and for a replay burst
   * - Outstanding packets (``ENTRIES``)
     - 160
     - 160 to 256 are accepted, and 160 brings the block nearest its planned size. Eight 32-byte records a
       packet at full rate fill 480 slots in 60 packets. Packets of fewer records need more entries, and
       with 160 the window limits the rate once packets average fewer than 3.2 beats (the 600 ns round
       trip and about 40 ns of the block's own latency, at one beat per 1.25 ns, over 160 entries)
   * - Completion request queue
     - 16 requests
     - Acks take up to 6 cycles to reach the queue, and ``ack_ready`` keeps two places spare
   * - Completion FIFO
     - 16 completions
     - Covers the crossing to ``clk_hif`` at one completion a cycle
   * - Fresh latency
     - 8 ``clk_core`` cycles
     - From the FIFO read of a record's first beat to its first granule in the east port register
   * - Egress load
     - 90%
     - 32-byte records at full rate give 9 flits in 10 ns

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Clock
     - Period
     - Sinks
     - Notes
   * - ``clk_core``
     - 1.000 ns
     - Core flops, six SRAMs, four register-file read clocks
     - Main clock. Scheduled skew is allowed on the SRAM clock pins only
   * - ``clk_hif``
     - 1.250 ns
     - Host-interface flops, four register-file write clocks
     - Asynchronous to ``clk_core``
   * - ``clk_ring``
     - 10.0 ns
     - Ring node
     - Asynchronous to both
   * - ``scan_clk``
     - 10.0 ns
     - Every flop, through the clock muxes
     - Shift mode only

Each domain clock passes one scan clock mux next to its port, selected by ``scan_mode``. In functional
mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In shift mode (``shift``) ``scan_mode`` is 1, every
domain runs on ``scan_clk`` and ``scan_en`` is timed on ``scan_clk``. Setup and hold uncertainty are 30 ps
and 8 ps on every clock in both modes. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation.

Every crossing between the asynchronous clocks is a Gray-coded pointer or a level through a two-flop
synchronizer, and is bounded to 0.8 ns without clock latency. The host-interface side of the ingress FIFO
publishes a Gray-coded count of whole records, which steps by one per record. A two-beat record would
move a beat pointer by two, changing two Gray bits on one edge, and a capture between them would read a
wrong count.

Data flow
---------

A record beat is registered at the ``rec_*`` port and written into the ingress FIFO on ``clk_hif``. Once
a record is whole in the FIFO, the core reads its beats in consecutive cycles, gives it the next RSN and a
slot or a pair of consecutive slots in the record store, and writes it there. The record then enters the
packer's fresh record register.

In each cycle the packer takes one record, from the retransmit source if it has one and otherwise from
the fresh source. A two-stage granule rotator moves the record to the fill position of the open flit, and
the flit accumulator merges it. When the packet closes, the packer writes the packet's record bitmap and
send tick into the ack table and the packet's manifest word into the manifest. The CRC stage computes the
CRC-32 over the packet's flits and inserts it into the last flit, and the egress holds the east port
register and the credit counter.

Ack flits update the ack table. Each ack that clears records pushes a request into the completion request
queue, and the completion unit reads the packet's manifest word, sends one completion per cleared record
to the host and frees the record's store slots. A NACK or the timeout marks a packet for replay. The
retransmit scheduler picks the oldest marked packet, retires its entry while keeping a copy of its
bitmap, reads its manifest word and the store slots of its unacknowledged records, and hands them to the
packer, which sends them in a replay packet under a new sequence number.

.. include:: spec/infra.rst

.. include:: spec/forward.rst

.. include:: spec/ack.rst

.. include:: spec/model.rst

.. include:: spec/bench.rst

Floorplan
---------

The floorplan follows the straight west-to-east data flow. Release 1.0 computed the outline from the
synthesized area at 53% starting utilization, counting cells and macros over the core, with the height
1.5 times the width. From release 1.2 both grades take release 1.0's outline, macro places, pins and
supply grid as a fixed input (``flow/grades/released_floorplan``), because a few um2 of synthesized area
would otherwise move the outline by one site and the pins with it. The starting utilization on that
outline, spare cells counted, must stay within 53% plus or minus 1%. The macros are placed flush with the core edge or at least 14 um from it, so that every row keeps
its taps, with a 2 um halo and soft blockages in the pin channels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - South band
     - Record store, bank 0 and bank 1 pairs, each pair facing a shared 12 um pin channel. Manifest pair
       at the south-east corner
   * - West column
     - The four register files at the west edge, centred on the ``rec_*`` pins, host-interface registers
       beside them. Completion FIFO and ``cpl_*`` pins at the south-west corner
   * - Middle band
     - Record parse, store write, packer and rotator, CRC, from west to east
   * - East
     - Egress port registers under the ``flit_*`` pins on the upper east edge. Ack port registers, ack
       unit and ack table between the packer and the ``ack_*`` pins, next to the manifest
   * - North strip
     - Ring node and registers under the ring pins. ``clk_core`` enters at the north centre

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north edge. Signals route on M2
to M7, and M1 holds only the cells' own pins and the rails. The power grid has M1 and M2 rails, M5 and M6
straps (also over the SRAMs, down to their M4 pins), M7 straps with every other pair under an M9 pair of
the same net, and M8 and M9 straps that form the block's supply pins and carry nothing else. The register
files draw four to six times the current per area of the SRAMs, so they get their own M5 straps at
1.08 um and M7 straps at 2.7 um, joined from M4 to M8.

Clock tree and skew
-------------------

``clk_core`` is one tree from the north centre, with skew bounded in the tree builder and a target
insertion delay of 350 ps at SS, matched to the MAC shim. Its trunks, the clock nets that reach no
register or macro, are routed on the layers of ``CLOCK_LAYERS`` (M5 and M6 in the base, M6 and M7 in the
long-reach derivative) under a rule of double width and double spacing on both layers. The platform's
clock wire value averages all layers, so the tree is planned with the resistance of the lower trunk layer.
``make check-clock-trunks`` holds the rule of a routed DEF to the trunk layers. The six SRAM clock pins
are taken off the macro tree and hung on the register tree. Two paths may spend scheduled skew: the store
read data into the retransmit record register, and the manifest read into the store address. Offsets go on
the SRAM clock pins only, early by at most 80 ps, and each is listed with the path that needs it in the
offset list that goes to the NIC top. Port registers stay at the mean arrival.

Each domain clock passes a port buffer and its scan mux beside its port, and its tree starts at the mux
output. The tree is built of SLVT buffers. The clock tree stage lifts the bar on every SLVT cell, so
the tree builder also takes SLVT for the three clock muxes (``OA222x2``) and the clock gates, which
are the block's only other SLVT cells. In shift mode the
three trees are balanced through ``scan_clk``, because paths between domains are timed on one clock
there.

In the routed layouts of release 1.3 both read paths meet the clock at SS by more than 400 ps without an
offset, so the offset list (``flow/offsets.tsv``, written by the clock tree step) holds no pin, and each
SRAM clock pin takes the arrival of the register leaf beside it. The clock tree step stops the flow when
either path comes within 50 ps of its clock, so that an offset is chosen for it first.

Scan
----

Eighteen chains, each within one clock domain: sixteen on ``clk_core``, one on ``clk_hif`` and one on
``clk_ring``, none longer than 900 flops. The 13,742 ``clk_core`` flops of the routed design (release 1.4)
do not fit the fourteen chains that the plan had. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. Once the clock tree is built the chains are
stitched again, so that neighbouring flops share a leaf clock cell wherever the lengths allow, which saves
most of the hold buffers on scan paths. No chain ends on the first stage of a synchronizer. SRAM and
register-file enables are forced off while ``scan_en`` is 1.

Spare cells
-----------

The base layers of both grades carry spare cells, so that a fault found after the base masks are made
can be mended in metal and vias alone. A group holds the cells that the likely fixes of this block need.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - Kind
     - Cell
     - Count
     - Use
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - Decodes and enables, and any function with the inverters
   * - INV
     - ``INVx1``
     - 2
     - Polarity of the flops' QN, which is their only output
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - A two-way select or a masked compare in one cell
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - Bit flips of a constant or a CRC term, and compares
   * - BUF
     - ``BUFx4``
     - 1
     - A long or heavily loaded ECO net
   * - DFF
     - ``SDFHx1``
     - 2
     - A new register or a delayed copy, on the clock of its area
   * - TIE
     - ``TIELOx1``
     - 1
     - Holds every input of the group low

All cells are of the regular threshold voltage, and a group takes 1.779 um2 in two rows. Every input is
tied to the group's tie cell and every output is left open. Instances are named
``spare_GGG_KIND_N`` (``spare_017_nand2_0``), and the tie net ``spare_GGG_tie``. The gates are
dont_touch, so that no repair, resizing or hold fix uses or removes them. The flops are left free,
because a dont_touch flop stops the tree builder, and sit on a leaf of the clock of their area with D,
SI and SE tied low. They are outside the scan chains, and the chain and floorplan checks count them
apart by name.

The groups are created after the first global placement and placed on a regular grid before detailed
placement. On a lattice of 9.72 um, a group goes on every point whose tile holds at least 100 registers
of the ack table, packer, scheduler, timeout or CSRs, and on every other point of a 19.44 um lattice
elsewhere. A point that falls into a macro, its halo or a pin channel moves to the nearest place in the
rows within half a pitch, or is dropped. Groups are then added on the nearest lattice point until every
register has a group within 18 um, which leaves 2 um for detailed placement, and every CSR register has
three. A group's flops take the clock of most registers within 10 um, and at least three groups each
take ``clk_hif`` (by the ingress FIFO) and ``clk_ring`` (by the ring node).

The reach is 20 um, Manhattan, from a register to the centre of a group: every register outside the pin
channels has a group within it, and every CSR register three. A metal-only ECO maps a gate only onto a
spare within the reach of the cells that it connects. The reach follows from the slack that an ECO path
can spend at 0.909 ns. A spare gate of x1 drive costs about 45 ps at SS (NAND2, XNOR2), and its distance
adds wire. On the ID revision change of the 1.1 GHz grade, spares 5 to 10 um from the registers cost 19.4
ps on the worst changed path against the same gates placed beside them, so a spare at 20 um costs about 40
ps. A change of two gates in a row then needs about 130 ps of setup slack, which the CSR read paths that
such fixes touch have (157 to 239 ps in release 1.3's layout of the 1.1 GHz grade). ``make targets``
measures the reach on the routed layout (``scripts/spare_reach.py``). Registers that detailed placement
put into a pin channel, where no group may go, are listed apart with their nearest group, and a change at
one of them needs a longer reach (``SPARE_REACH``) and its own timing check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Groups (``clk_core``, ``clk_hif``, ``clk_ring``)
     - 105 (97, 5, 3)
     - 108 (102, 3, 3)
   * - Spare area
     - 186.8 um2
     - 192.1 um2
   * - Starting utilization, without and with spares
     - 52.99%, 53.56%
     - 53.11%, 53.70%
   * - Nearest group to a register, outside the pin channels
     - at most 18.0 um
     - at most 18.3 um
   * - Groups within 20 um of a CSR register
     - at least 3
     - at least 3

The figures are those of release 1.3's layouts of both grades, from the layout runs ``spares_base_g1000``
and ``spares_base_g1100`` (``runs/spares_base.rst``).

ECO
---

Every layout ends in a timing ECO stage after detailed routing, which extracts the routed wires and
times the four scenes. Only a check that fails in some scene is repaired, with the flow's margins, and
only the new and resized cells are then placed and their nets routed again. On a layout that meets
timing the stage changes nothing, and its database is the routed one.

A functional change to a released layout is an ECO of its own under ``eco/NAME``: a patch of the RTL, a
bench case that sees the change, and a change file of gates and connections that names only registers,
ports and their pins. ``make eco-function ECO=NAME`` applies it to a copy of the routed database, proves
the result equal to the patched RTL and runs the bench case. The released layout and RTL stay as they
are. The ECO revisions of the released layouts (``borkum_rtx-eco``, ``borkum_rtx-g1100-eco``,
``borkum_rtx-r3``, ``borkum_rtx-g1100-r3`` and ``borkum_rtx_lr-r3``) are built from commit ed19df9
(release 1.4). Their scripts and patches stay under ``eco/`` and ``mk/eco.mk``, outside the build and
CI.

A change after the base masks is metal-only. Its change file
(``eco/NAME/spare_changes.txt``) is written in the kinds of the spare mix:

.. code-block:: text

   cell NAME KIND PIN=NET ...              KIND of the mix (not TIE), every input of the kind given
   cell NAME DFF clock=CLOCK D=NET QN=NET  a spare flop on CLOCK, its CLK, SI and SE left as placed
   connect INSTANCE/PIN NET                moves a pin onto another net

A NET is ``INSTANCE/PIN`` (the net on that pin in the base layout, registers by their RTL name) or a
new net named ``eco_*``. Before mapping, ``make eco-premap ECO=NAME`` adds the change as new cells beside
the registers on a copy of the layout, proves it equal to the patched RTL and times it at the grade's
period. ``make eco-function ECO=NAME`` then maps it onto the base:

#. Every cell of the change goes to the nearest free spare of its kind within the reach of the cells
   it names, flops to a spare on the named clock. A change that asks for a kind with no free spare
   within reach stops the stage before any edit.
#. dont_touch is lifted on each mapped spare just before it is reconnected, and on no other cell. Its
   inputs leave the tie, and the nets are connected.
#. The touched nets lose their wires. Every other net keeps its wiring as a special net in a scratch
   design, where only the touched nets are routed, and their wiring is spliced into the patched DEF.
#. The patched DEF is compared with the base, section by section and net by net. A cell added, moved or
   removed, filler included, or a net outside the change whose wiring or connections changed, fails
   the stage.

``signoff/borkum_rtx_eco.toml`` judges the result with the frozen check holding base layers, pins and
outline, and with the equivalence checks against the patched RTL.

.. include:: spec/long_reach.rst
