Spare cells in the base
=======================

Release 1.2 rebuilds the base of both grades with spare cells, placed by the stage ``6_spares`` after the
first global placement (``flow/spares.tcl``, mix in ``flow/spare_mix.tsv``), and takes release 1.0's
floorplan as a fixed input for both. The RTL is unchanged. The runs are ``spares_base_g1000`` (``make``)
and ``spares_base_g1100`` (``make GRADE=g1100``) at commit d82bb8d, each followed by a whole sign-off run
with ``--record`` on the working copy and ``make targets test-targets``.

Placement of the spares
-----------------------

::

  1.0 GHz:  groups 105 (clk_core 97, clk_hif 5, clk_ring 3), pitch 9.720 x 9.720 um
            spare area 186.77 um2, 1.779 um2 a group
            starting utilization without spares 52.99%
            starting utilization with spares 53.56%, band 52.00% to 54.00%
  1.1 GHz:  groups 108 (clk_core 102, clk_hif 3, clk_ring 3), pitch 9.720 x 9.720 um
            spare area 192.11 um2, 1.779 um2 a group
            starting utilization without spares 53.11%
            starting utilization with spares 53.70%, band 52.00% to 54.00%

The lattice alone left registers by the macros and pin channels without a group within 18 um, and the
stage added 33 and 32 groups for them. A first trial with the fine lattice wherever 70 dense-unit
registers shared a tile gave 126 groups once the reach was enforced, and the threshold was raised to 100.
The 1.0 GHz grade's clock vote gave two more ``clk_hif`` groups by the ingress FIFO. The reach measured on
the routed layouts (``make spare-reach``)::

  1.0 GHz:  nearest group to a register: at most 18.0 um (bound 20 um), median 7.1 um
            groups within 20 um of a register: least 1, median 4, most 9; 0 registers have none
            registers in a pin channel, not judged: 36, nearest group at most 86.9 um
            groups within 20 um of a CSR register (u_csr.*): least 3 (bound 3), of 256 registers
  1.1 GHz:  nearest group to a register: at most 18.3 um (bound 20 um), median 7.0 um
            groups within 20 um of a register: least 1, median 4, most 9; 0 registers have none
            registers in a pin channel, not judged: 34, nearest group at most 34.3 um
            groups within 20 um of a CSR register (u_csr.*): least 3 (bound 3), of 256 registers

The registers in a pin channel are the ingress registers between the register files and, in the 1.0 GHz
grade, three store read registers deep in the channel between the bank 0 SRAMs. The spare flops on
``clk_hif`` are at most 149 um from the farthest ``clk_hif`` register, since the completion FIFO's write
side is far from the ingress FIFO.

The tie nets of the groups hold up to 25 loads. The repair stage reported them (RSZ-9918) and left them,
since the spares are dont_touch. No spare was resized or removed by a later stage: the final DEFs hold 1,260 and 1,296 spare cells,
twelve to a group, each of its mix's cell.

Results against release 1.1
---------------------------

Sign-off figures of the working-copy runs, and the project's checks (``make targets``). Hold at FF and the
power and drop figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Limit
     - 1.0 GHz, 1.1
     - 1.0 GHz, 1.2
     - 1.1 GHz, 1.1
     - 1.1 GHz, 1.2
   * - Setup WNS at SS, func
     - 0 ps
     - +74.3
     - +94.5
     - +61.9
     - +69.9
   * - Hold WNS at FF
     - 0 ps
     - +9.6
     - +10.4
     - +13.5
     - +10.5
   * - ``clk_core`` insertion at SS; skew
     - 350; 80 ps
     - 291.3; 56.3
     - 293.8; 59.6
     - 302.5; 48.9
     - 288.1; 60.6
   * - Hold buffers, share of cell area
     - under 8%
     - 3.85%
     - 3.10%
     - 2.92%
     - 2.87%
   * - SLVT cells
     - 25%
     - 0.91%
     - 0.99%
     - 0.94%
     - 0.93%
   * - Starting utilization, with spares
     - 53% +-1%
     - 52.99%
     - 53.56%
     - 53.11%
     - 53.70%
   * - Die area
     - 34,600 um2
     - 34,537.5
     - 34,537.5
     - 34,537.5
     - 34,537.5
   * - Cell area (sign-off)
     - 
     - 10,381 um2
     - 10,534 um2
     - 10,320 um2
     - 10,537 um2
   * - Leakage of the cells at TT
     - 
     - 35.6 uW
     - 42.8 uW
     - 35.8 uW
     - 39.1 uW
   * - Power at TT; drop VDD, VSS
     - 3%
     - 83.4 mW; 1.28%, 1.17%
     - 83.9 mW; 1.28%, 1.17%
     - 87.0 mW; 1.33%, 1.22%
     - 87.2 mW; 1.33%, 1.22%

Both layouts route signals on M2 to M7 only, and both keep release 1.0's 794 LEF pins and size
(``make check-pins``). The spares add 3 to 7 uW of leakage at TT. The 1.0 GHz grade's setup slack rose by 20 ps; its placement differs from release 1.0's after the spare stage, and the
cause of the gain was not traced further.

Sign-off lines::

  PASS  slack        36 of 36 items passed, 280 s
  PASS  clocks       16 of 16 items passed, 998 s
  PASS  drc          3 of 3 items passed, 1146 s
  figures: ... power_mw=87.161 period_ns=0.909 setup_slack_ns=0.069945 hold_slack_ns=0.010547 ...
  SIGNOFF PASS borkum_rtx-g1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

  figures: ... power_mw=83.862 period_ns=1 setup_slack_ns=0.094546 hold_slack_ns=0.01036 ...
  SIGNOFF PASS borkum_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst endpoints by path group, from the flow's own extraction (``reports/13_setup_func_slow.rpt`` and
``13_hold_func_fast.rpt``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Group
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk_core`` setup
     - +86.6, ``u_ack_table.tail_zero_q``
     - +58.7, ``u_packer.fresh_ready``
   * - ``clk_hif`` setup
     - +345.2, ``u_cpl_fifo.cpl_data[55]``
     - +305.5, ``u_cpl_fifo.cpl_data[49]``
   * - ``clk_ring`` setup
     - +5,718.1, ``u_ring_node.in_data_q[14]``
     - +5,744.3, ``u_ring_node.in_data_q[34]``
   * - ``clk_core`` hold at FF
     - +14.9, ``u_manifest.u_lo.u_mem``
     - +12.6, ``u_packer.u_accum.g_wait[0].data_q[90]``
   * - ``clk_hif`` hold at FF
     - +16.1, ``u_ingress.in_data_q[114]``
     - +13.8, ``u_ingress.u_rf2.u_mem``
   * - ``clk_ring`` hold at FF
     - +15.5, ``u_ring_node.ring_out_valid``
     - +19.4, ``u_ring_node.csr_wdata[5]``

Sign-off's worst hold of each grade is 10.4 ps into the write data of ``u_manifest.u_lo.u_mem``
(1.0 GHz) and 10.5 ps at a scan input of ``u_packer.u_accum.g_wait[0].data_q[90]`` in shift mode
(1.1 GHz), both at FF.

Checks of the spares
--------------------

The floorplan and scan check counts the spare flops apart (``spare flops, outside the chains: 210`` and
``216``) and finds every other scan flop in a chain. The sign-off ``equiv`` and ``rtl`` checks and the
project's equivalence run of the placed netlist passed with the spares in the netlist. The scan shift
simulation of the routed netlist passed on 18 chains.

Pictures
--------

``runs/pictures/release_1_2`` (1.0 GHz) and ``runs/pictures/release_1_2/g1100`` hold the floorplan,
density, congestion, clock tree, drop and spare pictures of each layout
(``make layout-pictures PICTURE_RUN=spares_base_g1000 IR_DIR=... PICTURE_COPY_DIR=runs/pictures/release_1_2``),
and ``borkum_rtx.eco_spares.png`` beside them marks the five spares that the ECO used.

Not checked
-----------

* The spare gates are never switched in the bench, so their function rests on the library.
* The spare flops of the groups were not simulated after mapping, apart from the rehearsal's frozen check.
* The registers in the pin channels are outside the reach. A change there needs a longer
  ``SPARE_REACH`` and its own timing check.
