Whole sign-off of the routed layout
===================================

The layout was rebuilt from synthesis after the completion sequence number was corrected
(``runs/rtl_freeze.rst``), with the flow settings of run ``sram_leaves_ungated`` unchanged, and the
whole sign-off ran on it (run ``reuse_fix_rebuilt`` in ``runs/runs.csv``). It gave ``SIGNOFF PASS`` and its figures were recorded in
``runs/signoff.csv``. Lines of its report::

  PASS  bench        16 of 16 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  crossings    11 of 11 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 158 s
  PASS  slack        36 of 36 items passed, 237 s
  PASS  lvs          7 of 7 items passed, 269 s
  PASS  gatesim      20 of 20 items passed, 449 s
  PASS  power        6 of 6 items passed, 512 s
  PASS  routing      6 of 6 items passed, 575 s
  PASS  ir           2 of 2 items passed, 688 s
          note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 7 pin shapes on M9
  PASS  drc          3 of 3 items passed, 705 s
  PASS  mutants      2 of 2 items passed, 788 s
  SIGNOFF PASS borkum_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is now ``u_csr.cfg_tick_div[9]`` to ``u_timeout.now_tick[6]`` in func at SS, and the
worst hold path ``u_store.st_rd_data[214]`` to the scan input of ``u_store.g_queue[1].data_q[236]`` at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pass before the correction
     - This run
   * - Verdict
     - PASS
     - PASS
   * - Setup slack (worst mode and corner)
     - 142.5 ps
     - 85.6 ps
   * - Hold slack (worst mode and corner)
     - 12.3 ps
     - 11.6 ps
   * - Mutants caught, all modules and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - not recorded
     - 98.5%, 98.1%
   * - Power (workload, TT)
     - 83.7 mW
     - 83.4 mW, 66.2 mW of it in the macros
   * - Static IR drop
     - 2.72% (19.1 mV)
     - 2.71% (19.0 mV)
   * - Wire length
     - 550,848 um
     - 545,783 um

The power and the IR drop rest on the macros' Liberty and the specification's figures of 4.0, 2.5 and
2.0 mW a macro, so they are estimates, as are the timing paths that touch a macro. The drop was computed
with the supplies fed over the block's M9 pin shapes, as the sign-off command does for a block without
listed sources, and the NIC top's own drop comes on top of it. The DRC deck ran on 74 of the die's 368
windows, and the 51,939 markers of 14 rules that stock blocks break too were not judged.

The first run on this layout left mutants 8, 23 and 26 over all modules and 96 and 109 in control logic
alive, as before. Mutant 96 releases the tail one or two cycles before the replay's manifest read is
granted, which shows only in the live-entry count of ``STATUS``, so the loss run gained the case
``replay_tail_release``. The whole sign-off was run again on the same layout with that bench and passed
with the same figures, catching 19 of 20 control mutants. The bench section of the specification gives
the reason why each of the four survivors (8, 23, 26, 109) cannot change a port.

The ``rtl`` check notes that 64 of its 44,892 compare points (``u_crc.crc_q`` and the registers
around it) rest on 20,000 random cycles rather than a proof.

``make signoff`` was then run in a clean clone of the same commit, with an empty home folder. It
rebuilt every stage from synthesis to GDS and the hand-off views, gave ``SIGNOFF PASS`` (29 checks
passed, as it makes no record) and passed every one of the project's own target checks and their bad
input tests, in 24 minutes on this machine. ``make ci`` in another clean clone passed in 7 minutes.

The project's own checks on the same layout: ``make final-report`` and ``make clock-targets`` on the
routed database with its parasitics (insertion 307.3 ps, mean 297.3 ps, skew 62.6 ps, no offsets),
``make cell-targets`` (hold buffers 5.98% of cell area, SLVT 0.86%, utilization 52.99%, outline 1.5000),
``make scan-sim`` and ``make xprop``.
