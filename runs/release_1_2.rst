Release 1.2
===========

Release 1.2 is commit d82bb8d. It holds four levels, built from that one commit: the bases of both speed
grades with spare cells, ``borkum_rtx`` at 1.0 GHz (run ``spares_base_g1000``) and ``borkum_rtx-g1100``
at 1.1 GHz (run ``spares_base_g1100``), both on release 1.0's floorplan (``runs/spares_base.rst``), and
their metal-only ECO revisions ``borkum_rtx-eco`` and ``borkum_rtx-g1100-eco``, which raise the ID
revision byte from 0x01 to 0x02 on the spares (``runs/eco_metal.rst``). The record latency of the
interface document was corrected before the base was built, with the RTL unchanged
(``runs/latency_trace.rst``). This record and the README's release table were added in the commits after
it.

Release run
-----------

From two clean clones of commit d82bb8d, with an empty home folder and nothing built, four ``make``
calls built every stage from synthesis to GDS and the hand-off views of each level, ran the whole
sign-off with the release bars and the project's own checks with their bad-input tests::

  make signoff SIGNOFF_FLAGS=--release
  make signoff-eco SIGNOFF_FLAGS=--release
  make GRADE=g1100 signoff SIGNOFF_FLAGS=--release
  make GRADE=g1100 signoff-eco SIGNOFF_FLAGS=--release

The 1.1 GHz clone built its base while the 1.0 GHz clone ran its sign-off, and each sign-off started
only after the previous one of the other clone had ended. Lines of sign-off's reports::

  figures: ... power_mw=83.862 period_ns=1 setup_slack_ns=0.094546 hold_slack_ns=0.01036 ...
  SIGNOFF PASS borkum_rtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  PASS  frozen       3 of 3 items passed, 361 s
  SIGNOFF PASS borkum_rtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  figures: ... power_mw=87.161 period_ns=0.909 setup_slack_ns=0.069945 hold_slack_ns=0.010547 ...
  SIGNOFF PASS borkum_rtx-g1100: 29 passed; not applicable: lock, frozen, antenna, levels, faults

  PASS  frozen       3 of 3 items passed, 359 s
  SIGNOFF PASS borkum_rtx-g1100-eco: 31 passed; not applicable: antenna, levels, faults

Every other check of the four runs passed, and ``record`` found the figures of each level within its
bounds of ``runs/signoff.csv``. Nothing stands in ``signoff/pending``. The frozen check of each ECO
revision held base_layers, pins and outline against its base's final DEF, with 0 cells added, removed,
resized or moved and 13 nets rerouted.

The two bases give ``lock`` as not applicable, because the clones lay in a folder without the locked
files beside it; the files were placed there before the ECO runs, which passed ``lock``. Sign-off's lock check
run alone in each clone afterwards (``--only lock``) passed, 3 of 3 items each.

The project's checks in the same calls:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - 1.0 GHz
     - 1.1 GHz
   * - Final DEF and GDS against the working copy's
     - equal, byte for byte (DEF 9f6eff0a..., GDS 9d12be91...)
     - equal, byte for byte (DEF b9ed90a0..., GDS a2a630c1...)
   * - ECO final DEF and GDS against the working copy's
     - equal (DEF 4f0f0d41..., GDS a4275a48...)
     - DEF equal (f62ee06d...); GDS differ (cbd8d000... against 9f0409ca...), cause not looked into
   * - Starting utilization with spares (without); macro places
     - 53.56% (52.99%); 10 macros at their released places
     - 53.70% (53.11%); 10 macros at their released places
   * - Pins of the base and the ECO revision against release 1.0
     - ``PASS 794 pins of borkum_rtx and SIZE 151.74 BY 227.61``
     - ``PASS 794 pins of borkum_rtx and SIZE 151.74 BY 227.61``
   * - Hand-off, ``make check-views`` (base; ECO revision)
     - 19 files, commit d82bb8d, tree clean, 1,260 spares, 0 used; the same, 5 used
     - 19 files, commit d82bb8d, tree clean, 1,296 spares, 0 used; the same, 5 used
   * - ``make compare-views``
     - 96 arcs within 2 ps of the block
     - 96 arcs within 2 ps of the block
   * - Clock, cell, leakage, loop and spare-reach checks
     - targets met; every target check rejects its bad input
     - targets met; every target check rejects its bad input
   * - Record latency, ``make latency-bench``
     - ten runs pass at 1.0 ns
     - ten runs pass at 0.908 ns
   * - ECO equivalence with the patched RTL; bench ``+test=ring +seed=8``
     - exit 0; fails on the released RTL, passes on the changed
     - exit 0; fails on the released RTL, passes on the changed (at 0.908 ns)
   * - Spare mapping bad inputs, rehearsal with a spare flop
     - four stops before any edit; frozen ``PASS`` 3 of 3
     - four stops before any edit; frozen ``PASS`` 3 of 3
   * - Proof before mapping at 0.909 ns
     - not run (1.0 GHz)
     - ``make eco-premap``: new cells beside the registers, equivalence exit 0, worst slack of the design +58.7 ps setup and +12.6 ps hold

Two streams of one DEF now give the same GDS bytes (``runs/gds_repeat.rst``): the base GDS of both grades and
the 1.0 GHz ECO GDS of the clean clones equal the working copy's. The 1.1 GHz ECO GDS of the working copy
differs from the clean clone's with equal DEFs; it was not looked into.

CI on a clean clone of commit d82bb8d, ``CI=true`` and an empty home folder, ran ``.ci/run`` and passed
in 8 minutes 46 seconds. Its new tests reject their bad cases (spare reach, ECO route and net comparison,
GDS records, unchained register).

Main figures
------------

Figures of the sign-off runs. The ECO revisions give their bases' figures except where shown. Hold at FF
and the power and drop figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Limit
     - ``borkum_rtx`` (``-eco``)
     - ``borkum_rtx-g1100`` (``-eco``)
   * - ``clk_core`` period
     - 1.0 ns, 0.909 ns
     - 1.000 ns
     - 0.909 ns
   * - Setup slack, func SS; shift SS
     - 0 ps
     - +94.5 ps; +724.4 ps
     - +69.9 ps; +722.6 ps
   * - Hold slack at FF
     - 0 ps
     - +10.4 ps
     - +10.5 ps (+10.1 ps)
   * - ``clk_core`` insertion at SS; skew
     - 350 ps; 80 ps
     - 293.8 ps; 59.6 ps
     - 288.1 ps; 60.6 ps
   * - Hold buffers; SLVT cells
     - under 8%; 25%
     - 3.10%; 0.99%
     - 2.87%; 0.93%
   * - Starting utilization with spares; die area
     - 53% +-1%; 34,600 um2
     - 53.56%; 34,537.5 um2
     - 53.70%; 34,537.5 um2
   * - Power at TT; IR drop VDD, VSS (estimates)
     - 3%
     - 83.9 mW; 1.28%, 1.17%
     - 87.2 mW; 1.33%, 1.22%
   * - Spare groups; nearest group to a register
     - 20 um
     - 105; 18.0 um
     - 108; 18.3 um

After the release
-----------------

``make check-release-def`` compares each grade's final DEF with release 1.2's
(``runs/release_1_2_final_def.sha256``, ``runs/release_1_2_g1100_final_def.sha256``) and is part of
``make targets`` again. Releases 1.0 and 1.1 are built from their own commits.

Not judged
----------

* The record latency check and the grade's bench case run in ``make targets`` only, since sign-off leaves
  extra benches out of a run with ``--release``.
* The 1.1 GHz bench runs at 0.908 ns, not 0.909 ns (``runs/g1100_closure.rst``).
* The open items of the README, each as written there.
