Floorplan of borkum_rtx_lr
==========================

The long-reach derivative has a floorplan of its own, built by ``make LEVEL=lr`` from the netlist
of its first synthesis (commit 92926b6, 75,081 cells, 17,374 registers) with the settings of
``flow/levels/lr.mk``. The outline comes from the synthesized area at 53% starting utilization and
height 1.5 x width, as ``scripts/floorplan.py`` computes it for any level. Macros are placed by
``flow/levels/lr/macros.tcl`` and pins by ``scripts/pins_lr.py``. The run is named ``lr_floorplan``.
It is the floorplan and placement of the first pass to GDS, which ``runs/lr_first_pass.rst`` records.

Outline
-------

=================================  ==========================
Figure                             Value
=================================  ==========================
cell area at synthesis             10,964.9 um2
scan twins, added at the swap      +1,266.6 um2
macros (LEF area)                  13,576.6 um2
die                                183.816 x 275.670 um
core                               179.496 x 271.350 um
die area                           50,672.6 um2
outline height / width             1.4997
starting utilization, no spares    52.99 %
starting utilization, spares       53.56 % (156 groups, 277.5 um2)
=================================  ==========================

The die area is 1.3% above the plan's estimate of about 50,000 um2, because synthesis gave 10% more
cells than the plan counted. The derivative has no die-area goal until its RTL freeze,
so ``make LEVEL=lr cell-targets`` reports the figure without a verdict.

Macro placement
---------------

The store's read data must reach the retransmit record register and then the rotator, and every
macro has its read pins at the bottom of its pin edge. The store therefore stands in the north half
of the die, in two rows against the west edge, with its read side facing the rotator, the CRC and the
egress in the band below it. Within each row one pin channel is faced by the lower and the upper
depth half of the same bank half (``u_bank0_lo`` and ``g_upper.u_bank0_lo``, for example), so that
the 2:1 depth mux of those 128 bits sits between their read pins. Bank 0 takes the row nearer the
rotator. Only the write and address part of each store channel carries a soft blockage. The lowest
37 um of each channel, beside the read pins, is left to the muxes. In the placed design the two mux gates of
``st_rd_data[222]`` stand in the read part of the high channel of bank 0.

The upper row stays 14 um (``MACRO_EDGE_CLEARANCE``) below the north edge. The strip above it takes
the clk_core and clk_ring muxes beside their north pins, and the gap keeps the upper row's pins on the M4
tracks, which a flush row would miss by up to 0.047 um. The manifest pair stands back to back with
the store, centred on its two rows, with its pins facing east to the scheduler, the ack unit and the
ack table. The four regfiles form the base's 2 x 2 block flush with the west edge, in the band below
the store, at least 14 um above the south edge.

======================================  ===========  ============  ============
Macro                                   Orientation  x, um         y, um
======================================  ===========  ============  ============
``u_store.u_bank0_lo.u_mem``            MY           2.160         89.472
``u_store.g_upper.u_bank0_lo.u_mem``    R0           30.880        89.472
``u_store.u_bank0_hi.u_mem``            MY           51.600        89.472
``u_store.g_upper.u_bank0_hi.u_mem``    R0           80.320        89.472
``u_store.u_bank1_lo.u_mem``            MY           2.160         175.488
``u_store.g_upper.u_bank1_lo.u_mem``    R0           30.880        175.488
``u_store.u_bank1_hi.u_mem``            MY           51.600        175.488
``u_store.g_upper.u_bank1_hi.u_mem``    R0           80.320        175.488
``u_manifest.u_lo.u_mem``               MY           101.040       131.472
``u_manifest.u_hi.u_mem``               MY           101.040       175.488
``u_ingress.u_rf0.u_mem``               MY           2.160         16.176
``u_ingress.u_rf1.u_mem``               MY           22.520        16.176
``u_ingress.u_rf2.u_mem``               MY           2.160         46.176
``u_ingress.u_rf3.u_mem``               MY           22.520        46.176
======================================  ===========  ============  ============

Pins keep the base's edges and layers. The rec_* pins are centred on the regfiles and the cpl_* pins
lie between the regfiles and the south edge. The flit_* pins run along the band below the store, and
the ack_* pins are centred on the manifest, beside the ack table. On the north edge clk_core is at
the centre between the ring's inputs and outputs. The clk_core chains (ports 0 to 19) are spread over
the rest of the edge, the clk_hif chain (port 20) takes the west end and the clk_ring chain (port 21)
lies beside the ring pins.

.. image:: pictures/lr_floorplan/borkum_rtx_lr.floorplan.png
   :width: 100%

.. image:: pictures/lr_floorplan/borkum_rtx_lr.placed_density.png
   :width: 100%

``make LEVEL=lr check-floorplan`` on the placed design gave no fault: utilization at the floorplan
0.5299, outline ratio 1.4997, every macro unturned and flush with a core edge or at least 14 um from
it, 12 um in front of every pin edge, no cell in a halo, every port on its edge and layer, and 22
chains of 835 or 836 (clk_core), 488 (clk_hif) and 182 (clk_ring) flops, each in one domain.

Placed timing
-------------

``make LEVEL=lr named-paths`` times the placed design at SS with the scan flops, clock gates, the
constraints' derates (5%, 10% on the macros) and their 30 ps of setup uncertainty, with ideal clocks
and placement estimates of the wires. Every named path meets its clock with far more than 5% of the
period to spare::

  path                                          slack_ps  startpoint -> endpoint
  store read into its register                     504.7  u_store.u_bank1_hi.u_mem/rd_out[94] -> u_store.st_rd_data[222]$_DFF_P_/D
  from the store read register                     594.0  u_store.st_rd_data[6]$_DFF_P_/QN -> u_retx_sched.rtx_len[2]$_DFFE_PP_/D
  manifest read, worst path                        626.0  u_manifest.u_lo.u_mem/rd_out[25] -> u_manifest.mf_rd_data[25]$_DFFE_PP_/D
  into the store address                           233.5  u_store.g_queue[0].slot_q[0]$_DFF_P_/QN -> u_store.u_bank0_lo.u_mem/addr_in[0]
  into the ack table decode                        251.2  u_rst_core_sync.stage_q[2]$_DFF_P_/QN -> u_ack_table.retire_group_q[0]$_SDFF_PP0_/D
  ack table decode into the entries                342.7  u_ack_table.close_low_q[7][4]$_DFF_P_/QN -> u_ack_table.g_entry[255].bits_q[4]$_SDFF_PP0_/D
  packer choice and fill count, within             118.1  u_packer.waiting_q[0]$_SDFFE_PP0P_/QN -> u_packer.fresh_ready$_SDFF_PP0_/D
  packer choice and fill count, into               114.9  u_packer.idle_zero_q$_DFF_P_/QN -> u_packer.fresh_ready$_SDFF_PP0_/D
  packer choice and fill count, out of             118.1  u_packer.waiting_q[0]$_SDFFE_PP0P_/QN -> u_packer.fresh_ready$_SDFF_PP0_/D
  ack table read-modify-write, within              334.2  u_ack_table.g_entry[26].bits_q[3]$_SDFF_PP0_/QN -> u_ack_table.tail_zero_q$_SDFF_PP0_/D
  ack table read-modify-write, into                 89.9  u_ack_table.tail_entry_q[3]$_SDFFE_PP0P_/QN -> u_ack_table.tail_zero_q$_SDFF_PP0_/D
  ack table read-modify-write, out of              152.1  u_ack_table.g_entry[207].pend_q$_SDFF_PP0_/QN -> u_ack_table.cnt_timeout$_SDFF_PP0_/D

The RTL registers the store's read data right behind the bank and depth muxes (``st_rd_data``), so
the SRAM read path ends there: 239.8 ps from the clock to ``rd_out``, with the 10% derate of the
typical-only SRAM model, and two AO gates of the muxes, 401.0 ps in all. The manifest read is
registered at the macro too, and the store address comes from the store's own request queue. The
SRAM figures rest on the kit's typical-only models and are estimates. The worst path of the whole
placed design is the ack table loop into ``tail_zero_q`` (+89.9 ps), and ``8_timing_func.rpt`` reads
no failing endpoint in any path group::

  group        endpoints     wns_ps       tns_ps  failing
  clk_core         35007       89.9          0.0        0
  clk_hif           1308      360.6          0.0        0
  clk_ring           411     5762.2          0.0        0
  path_delay         162      391.2          0.0        0

No path was long for a reason in the RTL, and no layout change was needed before routing.
