First pass of borkum_rtx_lr to GDS
==================================

Run ``lr_first_pass`` takes the long-reach derivative from its first synthesis (commit 92926b6) to
GDS with ``make LEVEL=lr gds final-report`` on the floorplan recorded in Floorplan of borkum_rtx_lr,
and then through the project's target checks and the whole sign-off, ``signoff run
signoff/borkum_rtx_lr.toml``, in both modes at SS and FF. The layout stages are the base's, with the derivative's macro, pin and
clock tree scripts and settings from ``flow/levels/lr.mk``. Every layout stage ran on 8 threads, and
the stages from synthesis to GDS took 7 minutes 25 seconds. The final DEF has sha256
``51b7653fe8352ddf5b47e13a9c96b904dfb90408cc75b2bf1351ff3d0e60ef17``.

Sign-off
--------

The whole sign-off ran twice on this layout, in both modes at SS, TT and FF, each with its own output
folder. The first run (4 cores, 1 hour 56 minutes) passed every check but ``record``, because
``runs/signoff.csv`` had no row for the derivative yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for borkum_rtx_lr: run once with --record, and commit it
  SIGNOFF FAIL borkum_rtx_lr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The second run, with ``--record`` (6 cores, 1 hour 27 minutes), wrote that row, which is committed,
and gave the same figures::

  SIGNOFF PASS borkum_rtx_lr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, size, design, structure, crossings, equiv, placement, grid, lvs, bench, electrical,
parasitics, slack, corners, rtl, coverage, macros, power, exceptions, constrained, clocks, sdc, ir,
routing, gatesim, drc, mutants, goals and faults. Not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt and levels.

=================================  ============  ============
Sign-off figure                    SS            FF
=================================  ============  ============
setup slack, func                  +120.6 ps     +309.9 ps
hold slack, func                   +38.4 ps      +7.6 ps
setup slack, shift                 +689.8 ps     +747.6 ps
hold slack, shift                  +38.4 ps      +7.3 ps
clk_core mean arrival, func        296.4 ps      201.9 ps
=================================  ============  ============

Clock skew is 41.0 ps, port skew 29.2 ps and the worst clock-pin slew 26.2 ps. Static IR drop is
1.28% on VDD (9.0 mV) and 1.17% on VSS against 3% per rail, with the macros at the specification's
4.0, 2.5 and 2.0 mW and 114.8 mW in all, 93.6 mW of it in the macros. Detailed routing used M2 to M7
(753,957 um of wire, none on M8 or M9), and the design rule check found no violation. The workload
gave 204.8 Gb/s. Every slack of a path into or out of a macro rests on the kit's typical-only SRAM
and regfile models and is an estimate. Sign-off reads hold about 5 ps lower than the flow (7.3 against
12.6 ps at FF), as it did on the base.

.. image:: pictures/lr_first_pass/borkum_rtx_lr.ir_drop.png
   :width: 100%

The worst drop is at the regfile rf0, 9.0 mV on VDD. The picture was drawn again from the same
sign-off run after the drawing script was corrected to make the picture taller for a long legend,
so its macro table now lists all fourteen macros. It had been cut below the eighth.

Layout stages
-------------

Setup is the worst functional slack at SS and hold the worst of both modes at FF, from the flow's own
timing: placement estimates up to the repair, global routes at stage 11 and extracted wires from the
timing ECO on. Placement is timed with ideal clocks.

====================================  ==========  =========  ========  ====  ==============
Stage                                 Setup, ps   Hold, ps   Overflow  DRC   Area, um2
====================================  ==========  =========  ========  ====  ==============
detailed placement                    +89.9                                  26,722
clock tree                            +75.3       -52.2
setup and hold repair                 +53.6       +15.0                      27,226
global route, before its repair       +22.8       -2.6       0
global route                          +98.2       +15.8      0               27,453
detailed route and timing ECO         +118.6      +12.6                0     27,453
====================================  ==========  =========  ========  ====  ==============

The first global routes overflowed on 6,073 gcell edges (34,396 tracks), which the router's own
iterations cleared. Detailed routing left no violation and no antenna fault. The timing ECO found hold
at 11.0 ps in shift mode at FF, under the 12 ps margin, and added two hold buffers (``hold14057``,
``hold14058``). Design areas include the macros.

The store's pin channels carry the most wire. On M3, M5 and M7 the global routes fill them to 70 to
82%, the worst tile off the macros, and 114 of 113,946 routing cells on M2, M4 and M6 are full.

.. image:: pictures/lr_first_pass/borkum_rtx_lr.floorplan.png
   :width: 100%

.. image:: pictures/lr_first_pass/borkum_rtx_lr.density.png
   :width: 100%

.. image:: pictures/lr_first_pass/borkum_rtx_lr.congestion.png
   :width: 100%

Final timing of the flow, extracted (``13_slack.rpt``)::

  scene        check      wns_ps       tns_ps  failing
  func_slow    setup       118.6          0.0        0
  func_slow    hold         38.6          0.0        0
  func_fast    setup       319.4          0.0        0
  func_fast    hold         12.9          0.0        0
  shift_slow   setup       688.4          0.0        0
  shift_slow   hold         38.6          0.0        0
  shift_fast   setup       747.0          0.0        0
  shift_fast   hold         12.6          0.0        0

Worst endpoints of each path group, functional mode, setup at SS and hold at FF:

==========  =========  ======================================  ======================================
Group       Slack, ps  Startpoint                              Endpoint
==========  =========  ======================================  ======================================
clk_core    +118.6     ``u_csr.cfg_tick_div[12]``              ``u_timeout.now_tick[6]``
clk_core    +123.3     ``u_ack_table.tail_entry_q[3]``         ``u_ack_table.tail_zero_q``
clk_core    +124.4     ``u_ack_unit.port_data_q[0]``           ``u_ack_unit.w_in_q``
clk_hif     +314.8     ``cpl_ready``                           ``u_cpl_fifo.valid_q``
clk_ring    +5717.4    ``ring_in_data[31]``                    ``u_ring_node.in_data_q[31]``
path delay  +386.0     ``u_cpl_fifo.g_entry[4].entry_q[5]``    ``u_cpl_fifo.cpl_data[5]``
clk_core    +12.9 (h)  ``u_ingress.read_ptr_q[0]``             ``u_ingress.u_rf2.u_mem``
clk_core    +13.0 (h)  ``u_store.st_rd_data[254]``             ``u_packer.u_fresh.g_entry[0]`` data
clk_hif     +14.8 (h)  ``u_ingress.in_data_q[131]``            ``u_ingress.u_rf2.u_mem``
clk_ring    +16.9 (h)  ``u_rst_ring_sync.stage_q[0]``          ``u_ring_node.ring_out_valid``
==========  =========  ======================================  ======================================

The worst setup path is the ``TICK_DIV`` clamp and compare into the timeout tick, as in the base. In
shift mode the worst hold ends are scan and record inputs at 12.6 ps. Both loops (``make LEVEL=lr
loop-report``, extracted) meet in both directions: the packer's choice and fill count at +132.1 ps
setup and +41.9 ps hold, the ack table's read-modify-write at +123.3 ps setup (into ``tail_zero_q``)
and +29.2 ps hold.

Clock tree
----------

The tree of clk_core starts at the mux beside the clk_core pin at the north centre and reaches the
south corners about 360 um away, against about 300 um in the base. Three trial trees were built on
the RTL of the working copy before commit 92926b6 and timed with placement estimates
(``scripts/clock_targets.tcl``, no derate). That RTL had 20 scan ports, so the trials ran with the
base's functional constraints and a chain limit of 930 flops for its 18 clk_core chains. Its
registers were those of this run (17,374) and its cells within 0.3% of them.

=========================  ===========  ==========  ========
Trial                      Latest, ps   Mean, ps    Skew, ps
=========================  ===========  ==========  ========
trunks on M5 and M6        357.3        337.8       60.1
the same, clusters of 80   377.7        354.0       69.8
trunks on M6 and M7        324.2        304.1       56.7
=========================  ===========  ==========  ========

In the first trial the path to the latest register passed nine buffers, the scan clock mux and a
clock gate, and the first trunk from the root towards the centre alone took 50.6 ps. Larger clusters lengthened every leaf. M6 and M7 have
about 40% less resistance per um than M5, so ``CLOCK_LAYERS`` is M6-M7 for the derivative, which the
router's estimate for the trunks follows. On the extracted routes of this run:

=================================  ========  ========  ======
clk_core, no derate                Value     Limit     Result
=================================  ========  ========  ======
insertion, latest register (SS)    327.0 ps  350 ps    pass
insertion, register mean (SS)      301.2 ps  350 ps    pass
skew, 17,014 unscheduled sinks     51.4 ps   80 ps     pass
insertion, latest register (TT)    258.3 ps
insertion, latest register (FF)    222.6 ps
scheduled offsets                  none      80 ps     pass
=================================  ========  ========  ======

.. image:: pictures/lr_first_pass/borkum_rtx_lr.clock_tree.png
   :width: 100%

The latest unscheduled sink is the clock pin of ``u_store.u_bank0_lo.u_mem``, whose SRAM clock
buffer is driven from a leaf 64 um away: the top of the store's low channel holds no register. No
offset was needed. The tree stage read the store read path at +462.3 ps and the manifest read at
+594.2 ps of SS setup slack, above the 50 ps that asks for one, so the derivative's offset list
``flow/levels/lr/offsets.tsv`` names no pin and there is no offset to check for hold at FF.

Scan chains and spare cells
---------------------------

The 22 chains follow ``SCAN_CHAINS = clk_core:20 clk_hif:1 clk_ring:1``, the RTL's 22 scan ports:
chains 0 to 19 hold 835 or 836 clk_core flops each, chain 20 the 488 clk_hif flops and chain 21 the
182 clk_ring flops. After the tree they were stitched again by clock leaf, with 617 leaf changes
between neighbours. ``make LEVEL=lr check-floorplan`` finds every flop in one chain of its own
domain, none over 900, and ``make LEVEL=lr scan-sim`` shifts a pattern through all 22 chains of the
final netlist without an error (1,036 cycles).

The spare stage placed 156 groups (148 on clk_core, 4 on clk_hif, 4 on clk_ring, 277.5 um2), 67 of
them for reach. ``make LEVEL=lr spare-reach`` on the final DEF::

  nearest group to a register: at most 18.6 um (bound 20 um), median 6.7 um
  groups within 20 um of a register: least 1, median 4, most 10; 0 registers have none
  registers in a pin channel, not judged: 71, nearest group at most 28.6 um (u_store.g_queue[1].data_q[215]$_DFF_P_)
  groups within 20 um of a CSR register (u_csr.*): least 3 (bound 3), of 256 registers
  nearest spare flop on clk_hif: at most 112.7 um from its registers (4 groups)

Targets
-------

==================================  ==========  =========  ===================
Target                              Value       Limit      Check
==================================  ==========  =========  ===================
hold buffers, % of cell area        3.51        < 8        ``cell-targets``
SLVT cells, % of cells              0.94        <= 25      ``cell-targets``
starting utilization, %             53.56       53 +- 1    ``cell-targets``
outline height / width              1.4997      1.5 +- 1%  ``cell-targets``
die area, um2                       50,672.6    no goal    ``cell-targets``
clk_core insertion at SS, ps        327.0       350        ``clock-targets``
skew of unscheduled sinks, ps       51.4        80         ``clock-targets``
static IR drop, % (VDD, VSS)        1.28, 1.17  3          sign-off ``ir``
signal layers                       M2 to M7    M1 to M7   sign-off ``routing``
==================================  ==========  =========  ===================

Every limit above is met. ``make LEVEL=lr hold-cells`` counts 5,900 hold buffers (480.5 um2) and
``make LEVEL=lr leakage`` reads 1,859.6 uW at TT, 97% of it in the macros.
Of the hold buffers, 3,987 serve functional data, 886 SRAM inputs and 1,027 scan inputs.

Misses and weaknesses
---------------------

Sign-off passes, and every target of the specification that this run measures is met but one, the
spare reach, which stands in ``signoff/pending`` as ``borkum_rtx_lr_spare_reach``:

- 71 registers lie in pin channels, where no spare group may stand. The reach check reports them
  apart and does not judge them. Their nearest group is up to 28.6 um away
  (``u_store.g_queue[1].data_q[215]``), beyond the 20 um reach.

The following weaknesses are not failures of any check:

- The four clk_hif groups leave a clk_hif register 112.7 um from the nearest clk_hif spare flop.
- The store's SRAM clock pins arrive late: the four bank 0 macros at 338 to 344 ps and the bank 1
  macros at 326 to 332 ps, against 290 to 320 ps at the registers (clock map above). Each SRAM clock
  buffer hangs on the nearest ungated register leaf, which for ``u_store.u_bank0_lo.u_mem`` is 64 um
  away, because no register stands near the top of the store's channels. A late SRAM clock takes hold
  margin from the SRAM inputs, where 886 hold buffers stand. Hanging these buffers one level higher
  in the tree, an early offset of the kind the specification allows, would return it.
- Hold at FF keeps 7.3 ps in sign-off, about the base's 9.6 ps of release 1.0.
- The die area has no goal until the derivative's RTL freeze.

Not run on the derivative: ``offset-evidence``, whose script expects the base's four store macros
(no offset is listed, so it has nothing to judge), the hand-off views and their checks
(``check-views``, ``compare-views``), ``xprop`` and ``latency-bench``, which run the base's benches,
and the base's release checks (``check-pins``, ``check-release-def``).
