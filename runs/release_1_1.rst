Release 1.1
===========

Release 1.1 is commit b1e8bd2. It holds two speed grades of the block, built from that one commit:
``borkum_rtx`` at 1.0 GHz, whose layout is release 1.0's (run ``routed_hold_12``), and
``borkum_rtx-g1100`` at 1.1 GHz (run ``g1100_base``, ``runs/g1100_closure.rst``). This record and the
README's release table were added in the commits after it.

Release run
-----------

From a clean clone of commit b1e8bd2, with an empty home folder and nothing built, two ``make`` calls
ran one after the other, each building every stage from synthesis to GDS and the hand-off views, the
whole sign-off with the release bars, the project's own target checks with their bad-input tests and
the functional ECO on a copy of the layout::

  make signoff SIGNOFF_FLAGS=--release
  make GRADE=g1100 signoff SIGNOFF_FLAGS=--release

Lines of sign-off's reports, the 1.0 GHz grade first::

  PASS  slack        36 of 36 items passed, 284 s
  PASS  drc          3 of 3 items passed, 748 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=83.401 period_ns=1 setup_slack_ns=0.074329 hold_slack_ns=0.00963 ...
  SIGNOFF PASS borkum_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        36 of 36 items passed, 276 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=86.999 period_ns=0.909 setup_slack_ns=0.061941 hold_slack_ns=0.013469 ...
  SIGNOFF PASS borkum_rtx-g1100: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check of both runs passed as well, and ``record`` found the figures of each grade within
its bounds of ``runs/signoff.csv``. The grade's goals include ``period_ns`` at most 0.909 and the
die area at most 34,600 um2, and ``rebuilt`` found its design description equal to the one that
``scripts/grade_design.py`` writes. Nothing stands in ``signoff/pending``.

After sign-off each call ran ``make targets test-targets`` and ``make eco-function``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``borkum_rtx``
     - ``borkum_rtx-g1100``
   * - Final DEF
     - release 1.0's, byte for byte (``make check-release-def``, sha256 1295aec7...)
     - equal to the working copy's (sha256 a858a7ae...)
   * - Starting utilization, macro places
     - 52.99%
     - 53.11% in 53% +-1%, 10 macros at their released places
   * - Pins against the 1.0 GHz LEF
     - reference
     - ``PASS 794 pins of borkum_rtx and SIZE 151.74 BY 227.61``
   * - Hand-off, ``make check-views``
     - 18 files, commit b1e8bd2, tree clean; views agree
     - 18 files, commit b1e8bd2, tree clean; views agree
   * - ``make compare-views``
     - 96 arcs within 2 ps of the block
     - 96 arcs within 2 ps of the block
   * - Clock, cell, leakage and loop checks
     - clock targets met; every target check rejects its bad input
     - clock targets met; every target check rejects its bad input
   * - Grade bench case at 0.908 ns
     - not run (1.0 GHz)
     - workload: 3,680 records checked, worst 13.601 ns; latency: 1,888 checked, worst 14.473 ns (13.19 cycles, bound 14); a 13-cycle bound fails
   * - Functional ECO
     - equivalence exit 0; bench ``+test=ring +seed=8`` fails on the released RTL, passes on the changed
     - equivalence exit 0; bench ``+test=ring +seed=8`` fails on the released RTL, passes on the changed
   * - Time of the ``make`` call
     - 36 minutes
     - 40 minutes

The GDS files of the clean clone differ in their bytes from those of the working copy, as for release
1.0; the DEF files are equal and the GDS files were not compared further.

CI on a clean clone of commit b1e8bd2, ``CI=true`` and an empty home folder, ran ``.ci/run`` and passed
in 8 minutes 16 seconds. Its new tests reject their bad cases (compare-views, pins, integration
figures, release DEF).

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Limit
     - ``borkum_rtx``
     - ``borkum_rtx-g1100``
   * - ``clk_core`` period
     - 1.0 ns
     - 1.000 ns
     - 0.909 ns
   * - Setup slack, func SS; shift SS
     - 0 ps
     - +74.3 ps; +722.8 ps
     - +61.9 ps; +724.6 ps
   * - Hold slack at SS, TT and FF
     - 0 ps
     - +43.0, +26.6, +9.6 ps
     - +51.0, +29.6, +13.5 ps
   * - ``clk_core`` insertion at SS, mean, skew
     - 350 ps, -, 80 ps
     - 291.3, 282.6, 56.3 ps
     - 302.5, 294.4, 48.9 ps
   * - Hold buffers, share of cell area
     - under 8%
     - 3.85%
     - 2.92%
   * - SLVT cells; leakage of the cells at TT
     - 25%
     - 0.91%; 35.6 uW
     - 0.94%; 35.8 uW
   * - Power at TT; IR drop VDD, VSS (estimates)
     - 3%
     - 83.4 mW; 1.28%, 1.17%
     - 87.0 mW; 1.33%, 1.22%
   * - Ingress rate; longest record latency in the bench
     - 204.8 Gb/s
     - 204.8 Gb/s; 16.205 ns
     - 204.8 Gb/s; 14.473 ns (at 0.908 ns)

The hold figures at FF and the power and drop figures rest on the macros' typical-only views and are
estimates.

Not judged
----------

* The grade's own bench case runs in ``make targets`` only. It is not an extra bench of sign-off,
  which leaves extra benches out of a run with ``--release``, so sign-off's verdict does not include it.
* The 1.1 GHz bench runs at 0.908 ns, not 0.909 ns (``runs/g1100_closure.rst``).
* The open items of the README, each as written there.

After the release
-----------------

The commit after the release changes the grade's bench case to forget a half-taken record on a core
reset as well as on a host-interface reset. Without it the case reported records as never taken in the
resets run, which the release's two runs (workload and latency) do not include; with it those two runs
give the same figures as above.
