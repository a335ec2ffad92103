Closure of the 1.1 GHz grade
============================

The grade ``borkum_rtx-g1100`` closes ``clk_core`` at 0.909 ns on release 1.0's outline, macro places
and pins. It is built by ``make GRADE=g1100`` with ``flow/grades/g1100.mk`` and signed off by
``signoff run signoff/borkum_rtx.toml -D grade=g1100``. Its layout is run ``g1100_base``: the 1.0 GHz
grade's RTL, scripts and settings, with the functional constraints at a 909 ps ``clk_core`` period and
the released floorplan as a fixed input. It met every target of the requirements in its first routed
run, so the later steps of the plan (sizing and threshold voltage on failing paths, placement of the
loops, scheduled skew, an RTL patch) were not needed and none was taken.

Release 1.0 at 0.909 ns
-----------------------

The release layout (run ``routed_hold_12``) was timed at 0.909 ns in sign-off timing on its SS
parasitics, before any change (``signoff run ... -D grade=g1100 --only slack,clocks`` on a copy of the
release's DEF, GDS and netlist). Setup failed at 18 of 29,887 endpoints, by 110.7 ps in all::

  fail setup/func/SS: -0.016671 ns (at least 0), u_timeout.pointer_q[1]$_SDFF_PP0_/QN to
    u_timeout.read_live_q$_DFF_P_/D; 18 of 29887 endpoints miss, by 0.1107 ns in all

Hold and every other item passed. The failing endpoints fall into seven classes. The second column is
their slack on the release layout at 0.909 ns, the third their slack in the grade's layout (sign-off, SS).

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Endpoint
     - Class
     - Release, ps
     - Grade, ps
   * - ``u_timeout.read_live_q``
     - timeout scan pointer
     - -16.7
     - +79.5
   * - ``u_ack_table.head_seq_q[14]``, ``[13]``
     - fresh entry into the ack table's head sequence
     - -15.0, -8.5
     - +132.6, +195.2
   * - ``u_crc.out_data[224]``, ``[252]``, ``u_crc.crc_q[0]``
     - CRC logic depth
     - -10.9, -5.2, -3.4
     - +105.2, +125.4, +92.8
   * - ``u_timeout.now_tick[6]``
     - ``TICK_DIV`` clamp and compare
     - -10.0
     - +173.3
   * - ``u_packer.waiting_q[1]``
     - packer choice (loop)
     - -9.6
     - +121.7
   * - ``u_csr.g_counter[4]``, ``[3]``, ``[0]`` ``counter_q[31]``
     - 32-bit event counters
     - -8.1, -2.6, -0.9
     - +155.9, +199.4, +115.0
   * - ``u_ack_table.rx_pend_q``, ``ack_marked``
     - ack table retire compare
     - -6.7, -6.6
     - +103.3, +83.2
   * - ``u_ack_unit.ready_q``, ``u_completion.cq_data[12]``, ``[7]``, ``[5]``, ``[4]``
     - completion word head
     - -2.7, -2.1, -1.0, -0.6, -0.3
     - +101.4, +89.8, +89.4, +89.2, +87.8

Every class is logic depth between registers of ``clk_core``, none is a port, an SRAM or a clock gate
branch. Synthesis had mapped these cones for 1.0 ns, where each had slack to spare.

Cause and fix
-------------

Synthesis at 0.909 ns maps the same cones for the shorter period, and the repair after the tree and
at the global routes works to the same 20 ps margin against it. The synthesized area grew by 41.7 um2
(16,229.9 to 16,271.6 um2), so the starting utilization on the released outline is 53.11%, inside
53% +-1%. The placed design ends with fewer cells than release 1.0 (63,935 against 65,170), most of the
difference in hold buffers (3,591 against 4,951). The timing ECO stage added one hold buffer.

.. list-table:: Run ``g1100_base``, flow timing (worst of the functional scenes), sign-off last
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup SS, ps
     - Hold FF, ps
     - Source
   * - Detailed placement (ideal clocks)
     - +54.4
     -
     - ``8_timing_func.rpt``
   * - Clock tree
     - +47.7
     - -45.1
     - ``9_slack.rpt``
   * - Repair
     - +53.4
     - +15.0
     - ``10_slack.rpt``
   * - Global route, before its repair
     - +29.2
     - +7.4
     - ``11_slack_before_repair.rpt``
   * - Global route
     - +45.4
     - +15.3
     - ``11_slack.rpt``
   * - Routed, extracted
     - +51.0
     - +14.0 (shift)
     - ``13_slack.rpt``
   * - Sign-off
     - +61.9
     - +13.5
     - ``--only slack,clocks,electrical``

Sign-off's worst setup path is inside the packer's loop
(``u_packer.waiting_q[0]`` to ``u_packer.fresh_ready``). Its worst hold path is the write data of the
ingress register file ``u_ingress.u_rf1.u_mem`` (``wdata_in[3]``, 13.5 ps at FF), which touches a
macro with a typical-only view and is an estimate.

Worst endpoint of each path group in the flow's extracted timing of ``g1100_base``:

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Group
     - Slack, ps
     - Startpoint
     - Endpoint
   * - ``clk_core`` setup
     - 51.0
     - ``u_packer.waiting_q[0]``
     - ``u_packer.fresh_ready``
   * - ``clk_hif`` setup
     - 341.2
     - ``cpl_ready``
     - ``u_cpl_fifo.cpl_data[49]``
   * - ``clk_ring`` setup
     - 5,727.4
     - ``ring_in_data[4]``
     - ``u_ring_node.in_data_q[4]``
   * - crossings (``set_max_delay``)
     - 385.0
     - ``u_cpl_fifo.g_entry[3].entry_q[56]``
     - ``u_cpl_fifo.cpl_data[56]``
   * - ``clk_core`` hold (FF)
     - 16.7
     - ``u_packer.manifest_q[44]``
     - ``u_manifest.u_lo.u_mem``
   * - ``clk_hif`` hold (FF)
     - 14.8
     - ``u_ingress.in_data_q[63]``
     - ``u_ingress.u_rf0.u_mem``
   * - ``clk_ring`` hold (FF)
     - 20.1
     - ``u_ring_node.csr_addr[3]``
     - ``u_ring_node.response_q[2]``

Estimates before routing
------------------------

``make wire-calibration`` times a routed layout with sign-off's SS extraction and then with the
placement and global-route estimates, at several scales of the wire values, on the 300 worst setup
endpoints (SS), the 300 worst hold endpoints (FF) and the arrival at all 13,756 ``clk_core`` register
clock pins. On release 1.0 timed at 0.909 ns (``calibration_on_release``) and on ``g1100_base``
(``calibration_on_base``) it read, as estimate minus extraction in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Estimate
     - Clock, release
     - Setup, release
     - Hold, release
     - Clock, grade
     - Setup, grade
     - Hold, grade
   * - Placement, platform values
     - +18.9
     - -13.8
     - +1.3
     - +16.0
     - -15.9
     - +1.4
   * - Placement, signal C x0.8
     - +18.0
     - -0.0
     - -0.0
     - +15.1
     - -4.2
     - +0.3
   * - Global routes, platform values
     - +13.1
     - -15.7
     - +2.7
     - +10.9
     - -18.7
     - +2.7
   * - Global routes, layer C x0.8
     - -4.2
     - -1.2
     - +1.7
     - -5.3
     - -6.6
     - +1.9

The figures are means over the endpoints (clock: over the clock pins). The clock wire values
(``set_wire_rc -clock``) move no estimate at all in this router: its clock nets take the signal
values, so the clock estimate can only follow the signal fit. Even with the wires taken to almost no
resistance and capacitance, the estimated clock arrival stays later than the extracted one, so the
clock's difference is in the cells' delays under the estimated loads, not in the wires.

Run ``g1100_calibrated`` built the grade with the fitted values (``WIRE_RC_SIGNAL`` C x0.8 and
``LAYER_C_SCALE`` 0.8). Estimated against extracted slack of the worst setup path, before and after:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Worst setup at the global routes, ps
     - Worst setup extracted, ps
     - Worst hold at the global routes (FF), ps
     - Worst hold extracted (FF), ps
   * - ``g1100_base``, platform values
     - +45.4
     - +51.0
     - +15.3
     - +14.8
   * - ``g1100_calibrated``, fitted values
     - +53.0
     - +26.4
     - +15.2
     - +14.8

The fit removed the mean error but made the worst path optimistic by 26.6 ps. That path runs from
``u_packer.retx_granules_q[0]`` into ``u_packer.waiting_q[1]`` through two rebuffered nets with fanouts
of 23 and 25 (27.5 and 19.1 fF), and the capacitance of such nets is not smaller than the platform's
values give, so the repair at the global routes left it alone. Its launch clock also arrived 47 ps
after its capture clock. With the platform's values the global-route estimate of the worst path is
5.6 ps pessimistic, and the grade keeps them. A fit to the worst paths rather than the mean, or one
by fanout, was not tried.

Loops and offsets
-----------------

``make loop-report`` times both directions of the two one-cycle loops on the extracted routed layout
(``reports/loops.rpt``, ``g1100_base``)::

  loop                           path     check   slack_ps  startpoint -> endpoint
  packer choice and fill count   within   setup       51.0  u_packer.waiting_q[0] -> u_packer.fresh_ready
  packer choice and fill count   into     setup       51.0  u_packer.waiting_q[0] -> u_packer.fresh_ready
  packer choice and fill count   out of   setup       51.0  u_packer.waiting_q[0] -> u_packer.fresh_ready
  packer choice and fill count   within   hold        50.7  u_packer.fill_q[0] -> u_packer.fill_q[0]
  packer choice and fill count   into     hold        34.5  u_packer.retx_granules_q[1] -> u_packer.fill_q[1]
  packer choice and fill count   out of   hold        50.3  u_packer.fill_q[0] -> u_packer.u_rotator.fine_q[0]
  ack table read-modify-write    within   setup      212.7  u_ack_table.g_entry[131].bits_q[3] -> u_ack_table.tail_zero_q
  ack table read-modify-write    into     setup       68.3  u_ack_table.tail_entry_q[5] -> u_ack_table.tail_zero_q
  ack table read-modify-write    out of   setup       87.3  u_ack_table.g_entry[33].pend_q -> u_ack_table.pick_bitmap[3]
  ack table read-modify-write    within   hold        60.1  u_ack_table.g_entry[111].pend_q -> u_ack_table.g_entry[111].pend_q
  ack table read-modify-write    into     hold        28.7  u_ack_table.close_bits_q[4][4] -> u_ack_table.g_entry[130].bits_q[4]
  ack table read-modify-write    out of   hold        34.2  u_ack_table.g_entry[48].pend_q -> u_retx_sched.lower_first_q[3][0]

Both loops close in one cycle with placement, sizing and threshold voltage as the flow left them. The
packer's loop holds the worst setup path of the block, so an offset on its registers would take from
one direction what it gives the other. No offset is used: the clock tree stage found both SRAM read
paths over their 50 ps margin, ``flow/grades/g1100/offsets.tsv`` lists none, and ``make
offset-evidence GRADE=g1100`` gives the reason for each of the 14 macro clock pins. The specification's
offset rule therefore needs no change for the grade.

Threshold voltage and leakage
-----------------------------

``make cell-targets`` and ``make leakage`` on the routed layouts, leakage at TT with the tool's default
switching probabilities (``reports/leakage_TT.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz, ``routed_hold_12``
     - 1.1 GHz, ``g1100_base``
   * - Placed cells
     - 65,170
     - 63,935
   * - SLVT cells (limit 25%)
     - 590, 0.91%
     - 599, 0.94%
   * - LVT cells
     - 336
     - 1,443
   * - Hold buffers, share of cell area
     - 3.85%
     - 2.92%
   * - Leakage of the cells at TT
     - 35.6 uW
     - 35.8 uW
   * - Leakage with the macros at TT (estimate)
     - 1,324.6 uW
     - 1,324.8 uW

All 599 SLVT cells of the grade are already in place after the clock tree stage: 576 buffers, 20
clock gates and three OA222x2 cells, which by their count are probably the three clock muxes (not
traced further). The macros' leakage is the fixed figure of their
Liberty and makes up 97% of the total.

Bench at the grade's period
---------------------------

The bench keeps time in steps of 1 ps, so ``+period_ns=0.909`` gives a half period of 455 ps and runs
``clk_core`` at 0.910 ns, slower than the grade. A first whole sign-off run of the grade at that
period also failed the loss test: its tail-release sweep waits for a ``clk_ring`` edge at the
``clk_core`` phase of its first pass, and at 0.909 ns that phase drifts by 1 ps a ring edge, so no
edge was found within its 200 ring cycles. The grade's bench runs at ``+period_ns=0.908``, the nearest
period at or under 0.909 ns that the bench represents exactly (``BENCH_PERIOD_NS`` in
``flow/grades/g1100.mk``). There the bench passed all 16 items, with 204.8 Gb/s of ingress and a
longest record latency of 14.473 ns (``signoff ... --only bench``).

Not checked
-----------

* The calibrated run was not signed off; its figures are the flow's.
* Steps 2 to 5 of the plan were not taken because no path failed, so no step was judged at placement.
* The hold figures at FF into the SRAMs and register files are estimates on typical-only views.

Pictures
--------

``make GRADE=g1100 layout-pictures PICTURE_RUN=g1100_base`` drew the grade's floorplan, cell density,
global-route congestion, ``clk_core`` tree by insertion delay and the static drop of the whole sign-off
run ``borkum_rtx-g1100`` into ``runs/pictures/g1100``. The floorplan is release 1.0's. The tree reaches
its registers between 274.5 and 323.4 ps at SS; the latest sinks are the clock pins of the SRAMs
``u_manifest`` and ``u_store.u_bank0_hi``, and the earliest a group of registers beside the register
files.
