Integration of the long-reach derivative
========================================

``borkum_rtx_lr`` is the long-reach derivative of Borkum-RTX, for a fabric with a round trip of
1,200 ns. It is handed to the NIC top as one hard block of 183.816 x 275.670 um (50,672.6 um2) with
fourteen SRAM macros inside, and runs ``clk_core`` at 1.0 GHz only. Its ports, clocks, modes, port
budgets and resets are those of ``borkum_rtx`` except for the width of ``scan_in`` and ``scan_out``. Its
outline and pins differ, so it cannot be placed where the base was. What the base's integration notes
say about the spare cells and metal-only ECOs, the crossings and the resets holds for the derivative,
and this document gives everything that differs.

In release 1.5 the derivative is a new layout, run from the RTL that holds the read admission and the
mends of this release, with the outline, pins and floorplan of the derivative of release 1.3.
``make LEVEL=lr check-pins`` holds its abstract to the pins of its first layout. ``make LEVEL=lr
handoff`` builds its hand-off views as for the base: GDS, LEF, the scan-inserted netlist, the SDC and the
timing models of both modes at SS, TT and FF, the nominal SPEF, the offset list, the scan chains and the
spare list, which ``make LEVEL=lr check-views compare-views`` check. The functional changes against
release 1.4 are those of the base (Integration, section Speed grades).

The released derivative is built from commit ed19df9 (release 1.4): ``borkum_rtx_lr`` of release 1.3, on
the final layout of run ``lr_closure``, whose final DEF has the sha256 kept in
``runs/release_1_3_lr_final_def.sha256``, and its revision 3 ``borkum_rtx_lr-r3`` of release 1.4, a
functional ECO of that layout (run ``admission_r3``).

The layout figures below are those of release 1.3's layout (run ``lr_closure``, views in
``runs/lr_handoff_views.rst``). ``make LEVEL=lr integration-figures`` measures them on the routed
database, SPEF and DEF in ``build/lr``. It writes the functional timing models at SS and FF with the
hand-off's own model script, and the ``clk_core`` insertion at SS, TT and FF, each in a session that
reads only that corner's libraries, into ``build/lr/integration``. The static drop and the power come
from the whole sign-off run of release 1.3 (run ``release_1_3_f1c0992_lr``), which that target does not
repeat. Every figure that involves a macro rests on the kit's typical-only SRAM views and is an
estimate.

Outline and pins
----------------

In R0 the host interface is on the west edge, the fabric on the east edge and the register ring, the
test ports, ``clk_core``, ``clk_ring`` and the other resets on the north edge, as in the base. West and
east pins are on M4 and M6 and north pins on M5 and M7, so the block may be placed in R0, MY, MX or
R180 under the rules of the base (Integration, section Placement and orientation), and never with a
quarter turn.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Edge in R0
     - Layers
     - Pins
     - Ports
   * - West
     - M4, M6
     - 326
     - ``rec_*``, ``cpl_*``, ``clk_hif``, ``rst_hif_n``
   * - East
     - M4, M6
     - 325
     - ``flit_*``, ``ack_*``
   * - North
     - M5, M7
     - 149
     - ``ring_*``, ``scan_in[21:0]``, ``scan_out[21:0]``, ``scan_clk``, ``scan_en``, ``scan_mode``,
       ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``

On the north edge ``ring_in_*`` spans x = 79.2 to 91.5 um and ``ring_out_*`` x = 92.3 to 104.6 um.
The ``clk_core`` pin is on M5 at x = 91.884 um, near the centre of the edge, where the clock tree
starts, and ``clk_ring`` is at x = 77.0 um. ``clk_hif`` is on the west edge at y = 15.3 um. Signals inside the
block use M2 to M7, and the top routes no signal across the block.

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are pins on M9 and M8, with straps of 1.6 um at a pitch of 21.6 um. On M9 the
vertical straps run over the full height, eight of ``VDD`` centred at x = 9.36 um and every 21.6 um
after it and nine of ``VSS``, 3.2 um west of each ``VDD`` strap and once more at x = 178.96 um. On M8
the horizontal straps run over the full width, thirteen of each net, ``VDD`` centred at y = 9.36 um and
``VSS`` at y = 6.16 um. The top feeds the block through its M9 pin shapes and places no M9 wire of the
other net over them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 32 30

   * - Macro
     - Count
     - Use
     - Power in the specification
   * - ``fakeram_256x128``
     - 8
     - Record store, two depth halves
     - 4.0 mW each
   * - ``fakeram_256x64``
     - 2
     - Manifest
     - 2.5 mW each
   * - ``fakeregfile_64x64``
     - 4
     - Ingress FIFO
     - 2.0 mW each

The macros cover 13,576 um2. In the sign-off run of release 1.3 the block takes 114.5 mW at TT on its
sustained workload, 93.6 mW of it in the macros. With ideal supplies on its M9 pins it drops at most
8.95 mV (1.28%) on ``VDD`` and 8.17 mV (1.17%) on ``VSS``, both at the register file
``u_ingress.u_rf0.u_mem``. Of the 3% per rail that the specification allows, the block takes 1.28% and
leaves 1.72% (12.0 mV) to the top's grid and bumps. These figures are estimates, because the macros
have typical-only power views and their power is the specification's.

Timing at the ports
-------------------

The derivative was closed with the base's port budgets, driver and load (Integration, section Timing
at the ports). The figures below are read from the functional timing models at SS and FF, with 0 ps
slew on the clock and data pins and an output at 5 fF plus its pin's own capacitance, as for the
base. Clock-to-output figures hold the clock insertion delay, and the derated ones carry the block's
5% late or early derate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, ps, run ``lr_closure``
     - ``ring_*``
     - ``flit_*``, ``ack_*``
     - ``rec_*``, ``cpl_*``
   * - Latest clock to output at SS
     - 325.5
     - 548.6
     - 425.8
   * - The same with the 5% late derate
     - 341.8
     - 576.0
     - 447.0
   * - Largest setup at SS
     - 133.6
     - -23.7
     - 236.7
   * - Earliest change of an output at FF
     - 138.3
     - 248.5
     - 182.0
   * - The same with the 5% early derate
     - 131.4
     - 236.1
     - 172.9
   * - Largest hold at FF
     - 14.7
     - 150.8
     - 61.3

``ack_data[63:25]`` drive nothing and have no arcs. Between two instances of the derivative the link
budget of the ring, 4,000 ps less the derated clock to output, is 3,658.2 ps. The receiver's
``clk_ring`` pin may lag the sender's by 115.7 ps (the earliest ring output less the largest ring hold
and the 8 ps hold uncertainty), or by 108.8 ps where the top applies the early derate to the model.
Placed side by side in R0, neighbours' ring pins are about 171 um apart plus the gap between the
blocks, and the delay of that route is the top's to time.

Clocks
------

The ``clk_core`` insertion delay, from the pin to the registers without derate, is the figure that the
MAC shim is balanced with. The tree has M6 and M7 trunks, with double width and double spacing on both
layers, and reaches the south corners about 360 um from the pin. Release 1.3's layout drew its M7
trunks at the default width and spacing, and it has no scheduled clock offset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Run
     - Corner
     - Latest register, ps
     - Mean of registers, ps
     - Skew, ps
   * - ``lr_closure``
     - SS
     - 318.0
     - 297.4
     - 43.7
   * - ``lr_closure``
     - TT
     - 252.7
     - 233.7
     - 37.2
   * - ``lr_closure``
     - FF
     - 218.2
     - 200.2
     - 34.3

In release 1.3's layout the latest sink at every corner is the register
``u_packer.u_fresh.g_entry[3].entry_data_q[117]`` and the earliest is the clock pin of the store macro
``u_store.u_bank1_hi.u_mem``. Each SRAM clock buffer hangs on the tree net from which its SRAM is clocked
closest to the registers' mean arrival, so the macros are clocked within the registers' spread
(``runs/lr_closure.rst``). The insertion is 24.2 ps later than that of ``borkum_rtx`` at SS (318.0 against
293.8 ps, run ``spares_base_g1000``, both of release 1.3's layouts), so a top that places both kinds of
block balances each shim against the block that it serves.

Quiet time and drain bound
--------------------------

After a core reset the derivative drops acks, opens no packet and ignores ``flit_credit`` for a quiet
time of 2,048 ``clk_core`` cycles, against 1,024 in the base. The NIC top must make the fabric deliver
or drop every flit, ack and credit sent before a core reset within 2,048 ns of the rise of
``rst_core_n``. The quiet time ends three cycles later, after the reset synchronizer, and these cycles
are kept as margin.

.. list-table::
   :header-rows: 1
   :widths: 44 16 16

   * - Time after the rise of ``rst_core_n``
     - ``clk_core`` cycles
     - ns
   * - Latest ack of a flit sent before the reset, at the 1,200 ns round trip
     -
     - 1,171
   * - Fabric drain bound
     - 2,048
     - 2,048
   * - End of the quiet time
     - 2,051
     - 2,051

The drain bound leaves 877 ns for queuing in the fabric beyond its round trip. The base's bound of
1,024 ns is too short for this fabric, because an old ack that arrives after it is applied to the new
packet of the same sequence number. Ingress after a core reset resumes 1,024 ns later than in the
base, and the minimum length of ``rst_core_n`` stays 32 cycles.

Timeout
-------

A packet whose records are not all acknowledged is marked for replay between (``TIMEOUT`` - 1) x tick
+ 1 and ``TIMEOUT`` x tick + 259 ``clk_core`` cycles after its close, where the tick is ``TICK_DIV``
cycles and never less than 8. Software must keep (``TIMEOUT`` - 1) x ``TICK_DIV`` at or above 1,216
cycles (the round trip and 16 cycles of the block's own path) and ``TIMEOUT`` above 0, which disables
the timeout. Since ``TIMEOUT`` has six bits, ``TICK_DIV`` must be at least 20 for any timeout above
the round trip. A shorter setting replays packets whose acks are still on their way, which costs
entries and egress bandwidth but completes no record twice.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - ``TIMEOUT``
     - ``TICK_DIV``
     - (``TIMEOUT`` - 1) x tick
     - Earliest mark, ns
     - Latest mark, ns
   * - 32 (reset)
     - 64 (reset)
     - 1,984
     - 1,985
     - 2,307
   * - 20
     - 64
     - 1,216
     - 1,217
     - 1,539
   * - 63
     - 20
     - 1,240
     - 1,241
     - 1,519

Window and idle close
---------------------

The derivative holds 256 packets in flight. At the full ingress rate of 204.8 Gb/s they must average at
least 3.875 beats, because a packet keeps its entry for the round trip and about 40 ns of the block's
own latency. ``IDLE_CLOSE`` must be at least 3, so that packets closed on idle cannot fill the window
from fresh traffic. The reset value 4 keeps at most 207 entries live from fresh traffic and 3 keeps at
most 248, at any host rate and record mix. Lower settings can bind. With ``IDLE_CLOSE`` at 0 each
two-beat record at full rate closes a packet of one record, and the rate falls to 105.7 Gb/s.

With ``IDLE_CLOSE`` at 0 behind a backlog, 64-byte records make packets of two beats, and 32-byte and
64-byte records in turn make packets of three beats. The packer's read admission admits every read that
the flit queue has room for (Borkum-RTX specification, section Read admission, Second count), so the
window sets both rates. The table gives the derived bounds at 1.0 ns, as the Borkum-RTX specification
derives them (section Read admission, Rates of short packets). The goal of the derivative's sign-off is
95% of the window bound. The measured rates are in the run record of the read admission (run
``admission_r3``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Mix (derived, Gb/s)
     - Egress
     - Window
     - Ingress
     - Goal
     - First count alone
     - Rate
   * - Three beats
     - 192.0
     - 158.6
     - 204.8
     - 150
     - 139.6
     - 158.6
   * - Two beats
     - 170.7
     - 105.7
     - 204.8
     - 100.4
     - 105.7
     - 105.7

The derivative of release 1.3 has the first count alone, which holds two packets of three beats to every
11 cycles at any window size (run ``lr_short_packet_rate``). Three one-beat records a packet cannot be
formed at the full offered rate, because with ``IDLE_CLOSE`` at 0 a backlogged FIFO leaves an empty cycle
only after a 64-byte record, and with a larger setting one-beat records fill packets of eight. Packets of
four or more beats leave at the port rate, and packets of one one-beat record are held to the window's
52.9 Gb/s. Under loss the window binds at larger packets, because a lost packet keeps its entry until a
NACK or its timeout.

Identifier
----------

``ID`` (ring address 0x00) reads 0x52545884 in the derivative, against 0x52545804 in the base grades.
Bit 7 of the revision byte marks the long-reach derivative and bits 6:0 keep the base's revision
numbering. The derivative of release 1.3 read 0x52545881 and its revision 3 0x52545883 (Integration,
section Identifier). Driver software must
read ``ID`` before it applies the derivative's drain bound, quiet time and timeout settings.

Test
----

Shift mode is that of the base, on ``scan_clk`` at 100 MHz with the same budgets, over 22 chains from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Flops
   * - 0 to 19
     - ``clk_core``
     - 835 or 836 each (release 1.4)
   * - 20
     - ``clk_hif``
     - 488 (release 1.4)
   * - 21
     - ``clk_ring``
     - 182

A pattern load takes 836 shift cycles (release 1.4), 8.36 us at 100 MHz. The chains are stitched again
after the clock tree, so their order changes with every layout.
