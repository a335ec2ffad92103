Whole sign-off of the routed layout
===================================

The whole sign-off ran a second time on the layout with the SRAM clock pins on ungated leaves (run
``sram_leaves_ungated`` in ``runs/runs.csv``), after the configuration gained the crossing schemes, the
reserved ack bits and the named power workload, and the bench the runs that answer the surviving
mutants. It gave ``SIGNOFF PASS`` and its figures were recorded in ``runs/signoff.csv``. Lines of its
report::

  PASS  crossings    11 of 11 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 196 s
  PASS  electrical   13 of 13 items passed, 260 s
  PASS  slack        36 of 36 items passed, 266 s
  PASS  lvs          7 of 7 items passed, 346 s
  PASS  mutants      2 of 2 items passed, 622 s
  PASS  routing      6 of 6 items passed, 650 s
  PASS  power        6 of 6 items passed, 653 s
  PASS  drc          3 of 3 items passed, 658 s
  PASS  ir           2 of 2 items passed, 763 s
          note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 7 pin shapes on M9
  SIGNOFF PASS borkum_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First whole run
     - This run
   * - Verdict
     - FAIL, 10 checks
     - PASS
   * - Setup slack (worst mode and corner)
     - 144.3 ps
     - 142.5 ps
   * - Hold slack (worst mode and corner)
     - 8.0 ps
     - 12.3 ps
   * - Mutants caught, all modules
     - 23 of 30
     - 27 of 30
   * - Crossings without a scheme
     - 1,182
     - 0
   * - Power (workload, TT)
     - not run
     - 83.7 mW, 66.2 mW of it in the macros
   * - Static IR drop
     - not run
     - 2.72% (19.1 mV)

The power and the IR drop rest on the macros' Liberty and the specification's figures of 4.0, 2.5 and
2.0 mW a macro, so they are estimates. The drop was computed with the supplies fed over the block's M9
pin shapes, as the sign-off command does for a block without listed sources, and the NIC top's own drop
comes on top of it. The DRC deck ran on 74 of the die's 368 windows, and the 54,307 markers of rules that
stock blocks break too were not judged. Three mutants over all modules and two in control logic survive;
the bench section of the specification gives the reason for each that cannot reach a port.

The project's own checks on the same layout: ``make clock-targets`` (insertion 305.3 ps, skew 63.9 ps, no
offsets), ``make cell-targets`` (hold buffers 6.13% of cell area, SLVT 1.04%, utilization 52.94%,
outline 1.5007), ``make scan-sim`` (18 chains pass in 1,059 cycles) and ``make xprop`` (no unknown output
after reset).
