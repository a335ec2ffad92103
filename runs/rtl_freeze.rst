RTL freeze
==========

The RTL was first frozen at the commit that admits a fresh record only when it can reach the port in
eight cycles. A pipeline model of the tail hand-over at the design's cycle timing then showed that a
completion read of the reused entry granted in the pick's result cycle took one window off its sequence
number (``doc/design_review.rst``, model and synthesis findings). No layout had been handed off, so the
fault was corrected in the RTL rather than by ECO, and the freeze moved to the commit that corrects the
completion sequence number, the last change to ``rtl/``. The ack unit bench case ``read_at_reuse_pick``
fails on the earlier scheduler and passes on the corrected one.

From then on the bench passes every run with the latency assertion on, coverage passes (98.5% of lines,
98.1% of branches), the mutant check catches 27 of 30 over all modules and 19 of 20 in control logic,
and the layout rebuilt from synthesis passed the whole sign-off (``runs/signoff_pass.rst``). A later
change to the design is an ECO: a script on the routed database, with any RTL change as a patch applied
to a copy, and its own sign-off configuration with a ``[frozen]`` table.

.. list-table:: Synthesis of the frozen RTL (``make synth``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells
     - 55,671 (55,661 as sign-off counts them)
   * - Standard-cell area, plain flops
     - 8,432.9 um2
   * - Added by the scan flops
     - 1,050.6 um2
   * - Macros
     - 7,958.7 um2
   * - Core at 53% starting utilization
     - 147.42 x 223.29 um (utilization 52.99%, ratio 1.5000)
   * - Die
     - 151.740 x 227.610 um

The outline is computed by ``scripts/floorplan.py`` from the synthesis report at every run and is not
typed into any script.
