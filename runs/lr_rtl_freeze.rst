RTL freeze of borkum_rtx_lr
===========================

The RTL of the long-reach derivative is frozen at commit 92926b6, which adds ``borkum_rtx_lr`` and its
file list on top of the parameters of fe67113. The only later change under ``rtl/`` is the include
folder in ``rtl/models.f`` (0125a91), which synthesis does not read. The first pass to GDS was built from
this RTL (run ``lr_first_pass``, ``runs/lr_first_pass.rst``), and none of its runs called for an RTL
change:

* Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, met on every named path with
  89.9 ps or more: the store read into the rotator through the depth mux, the manifest read into the
  store address, both one-cycle loops in both directions and the ack table decode
  (``runs/lr_floorplan.rst``).
* The whole sign-off of the routed layout gave ``SIGNOFF PASS`` in its second run, with +120.6 ps of
  setup at SS and +7.3 ps of hold at FF. The first run failed only on the sign-off record, which needed a
  row of its own in ``runs/signoff.csv`` (``runs/lr_first_pass.rst``).
* Every target that the project measures was met but the spare reach of the 71 registers that detailed
  placement put into pin channels, whose nearest group is up to 28.6 um away against 20 um. That miss is
  a matter of the spare stage and stands in ``signoff/pending``.
* The rate of 139.6 Gb/s for packets of three beats is set by the read admission, which the base shares
  and the specification allows (``runs/lr_short_packet_rate.rst``). It was not taken as a reason for an RTL
  change, and is listed as an open item.

A later change to the derivative's function goes through the ECO stages, as for the base.

.. list-table:: The frozen RTL and its outline
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells, registers (``make LEVEL=lr synth``)
     - 75,081, 17,374
   * - Standard-cell area at synthesis, scan twins added at the swap
     - 10,964.9 um2, 1,266.6 um2
   * - Macros
     - 14, 13,576.6 um2
   * - Core
     - 179.496 x 271.350 um
   * - Die
     - 183.816 x 275.670 um, 50,672.6 um2, height 1.4997 x width
   * - Starting utilization with spares (without)
     - 53.56% (52.99%)
   * - Scan chains
     - 22 (20 on ``clk_core``, one each on ``clk_hif`` and ``clk_ring``), at most 900 flops

The outline is computed by ``scripts/floorplan.py`` from the synthesis report of the frozen RTL. Its die
area of 50,672.6 um2 is the figure for the derivative's die-area goal, which joins its limits from this
freeze on, in the same way as the base's goal of 34,600 um2 for a die of 34,537.5 um2.
