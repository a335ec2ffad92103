RTL freeze
==========

The RTL is frozen at the commit that admits a fresh record only when it can reach the port in eight
cycles, the last change to ``rtl/``. From then on the bench passes every run with the latency assertion
on, coverage passes, the mutant check catches 27 of 30 over all modules and 18 of 20 in control logic,
and the routed layout passed the whole sign-off (``runs/signoff_pass.rst``). A later change to the
design is an ECO: a script on the routed database, with any RTL change as a patch applied to a copy, and
its own sign-off configuration with a ``[frozen]`` table.

.. list-table:: Synthesis of the frozen RTL (``make synth``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 55,671 (55,661 as sign-off counts them)
   * - Standard-cell area, plain flops
     - 8,450.2 um2
   * - Added by the scan flops
     - 1,050.6 um2
   * - Macros
     - 7,958.7 um2
   * - Core at 53% starting utilization
     - 147.5 x 223.6 um (utilization 52.94%, ratio 1.5007)
   * - Die
     - 151.848 x 227.880 um

The outline is computed by ``scripts/floorplan.py`` from the synthesis report at every run and is not
typed into any script.
