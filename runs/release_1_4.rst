Release 1.4
===========

Release 1.4 was to add revision 3 of the three released levels, ``borkum_rtx-r3``, ``borkum_rtx-g1100-r3``
and ``borkum_rtx_lr-r3`` (run ``admission_r3``, ``runs/admission_r3.rst``). Its release run at commit 7109e4c
did not sign them off: every revision failed sign-off's ``record`` check, since ``runs/signoff.csv`` has
no row for a revision yet, and every revision also failed the mutant bar. The five released levels were
rebuilt at that commit and gave their released DEF and GDS bytes. This record was added in the commits
after the release run.

Release run
-----------

The clone is the clean clone of release 1.3 (made at a4b97a1, with the locked limits beside it and an
empty home folder), brought to commit 7109e4c with ``git checkout``; ``git status`` showed no change. A
first attempt at 520a764 stopped in each revision's views check, which counted the revision's four new
flops as scan flops outside the chains; 7109e4c counts them apart by name, and the run was made again.

``make check-release-lock`` passed (``pass files: 0 of 14 locked files are missing or changed``). Then the
released levels were built (``make gds`` for each base, ``make eco-layout ECO=id_revision_metal`` for each
grade), and each revision's ``make signoff-r3`` ran with ``SIGNOFF_FLAGS=--release`` on 7 cores, the
derivative beside the two grades one after the other, from 05:24 UTC::

  make LEVEL=lr FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff-r3 SIGNOFF_FLAGS=--release
  make FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff-r3 SIGNOFF_FLAGS=--release
  make GRADE=g1100 FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff-r3 SIGNOFF_FLAGS=--release

The last lines of sign-off, with the time of each call until it was stopped or ended::

  SIGNOFF FAIL borkum_rtx-r3 (not signed off): 28 passed; failed: mutants, record; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL borkum_rtx_lr-r3 (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL borkum_rtx-g1100-r3 (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, levels, faults

The record check failed with ``runs/signoff.csv has no row for borkum_rtx-r3: run once with --record, and
commit it`` (the same for the other revisions). Every other check of both revisions passed, among them
``frozen`` (pins and outline against the released layout), ``equiv``, ``rtl``, ``slack``, ``drc``,
``lvs``, ``goals`` and, in the derivative, its seven mutants of ``faults``. The 1.0 GHz grade's call ran
64 min 32 s to its sign-off's end, the derivative's 89 min 40 s; the 1.1 GHz grade's sign-off ended at
07:27 UTC.

After its sign-off the 1.0 GHz grade's call was stopped in the project's own equivalence job, so that the
1.1 GHz grade's sign-off could start; that job and the revision's ``eco-bench`` were not run in the
release clone (they are in run ``admission_r3``, where the equivalence job ended undecided). CI ran beside
the release run.

Released levels
---------------

Rebuilt at 7109e4c, every released layout gave its released bytes. No stage of the three bases found its
inputs changed; both ECO revisions of release 1.2 were mapped, routed and extracted again, since their
spare-mapping script changed (an optional ``near=`` term that their change files do not use).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Layout
     - Release 1.3's record
     - Rebuilt at 7109e4c
   * - ``borkum_rtx`` final DEF, GDS
     - ``9f6eff0a...``, ``9d12be91...``
     - ``9f6eff0a...``, ``9d12be91...``
   * - ``borkum_rtx-g1100`` final DEF, GDS
     - ``b9ed90a0...``, ``a2a630c1...``
     - ``b9ed90a0...``, ``a2a630c1...``
   * - ``borkum_rtx_lr`` final DEF, GDS
     - ``4af3130d...``, ``a79bb1e0...``
     - ``4af3130d...``, ``a79bb1e0...``
   * - ``borkum_rtx-eco`` final DEF, GDS
     - ``4f0f0d41...``, ``a4275a48...``
     - ``4f0f0d41...``, ``a4275a48...``
   * - ``borkum_rtx-g1100-eco`` final DEF, GDS
     - ``f62ee06d...``, ``cbd8d000...``
     - ``f62ee06d...``, ``cbd8d000...``

``make check-release-def`` passed on both grades. The sign-off inputs of the five released levels (RTL,
bench, constraints, configurations) are those of f1c0992, so they were not signed off again.

Revisions
---------

Figures of the release run's sign-off (``report.json`` of each revision). Power, IR drop and hold at FF rest
on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``borkum_rtx-r3``
     - ``borkum_rtx-g1100-r3``
     - ``borkum_rtx_lr-r3``
   * - ``FIGURE three_beat_packets_gbps`` (goal)
     - 192.0 (182)
     - 198.4 (182.4)
     - 161.741 (150)
   * - ``FIGURE two_beat_packets_gbps`` (goal)
     - 131.072 (121)
     - 131.098 (121.6)
     - 108.646 (100.4)
   * - Ingress throughput
     - 204.8 Gb/s
     - 204.8 Gb/s
     - 204.8 Gb/s
   * - Worst setup slack at SS
     - +39.5 ps
     - +47.2 ps
     - +17.8 ps
   * - Worst hold slack (FF)
     - +10.4 ps
     - +10.1 ps
     - +5.9 ps
   * - Power at TT, IR drop
     - 83.9 mW, 1.28%
     - 87.2 mW, 1.33%
     - 114.6 mW, 1.28%
   * - Cell area
     - 10,554 um2
     - 10,556 um2
     - 13,582 um2
   * - Mutants of the all draw
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)

The released levels' figures were +94.5, +69.9 and +65.2 ps setup and +10.4, +10.5 and +6.6 ps hold. The
derivative's hold at FF falls from +6.6 to +5.9 ps on its shift-mode port paths, where sign-off reads about
13 ps under the flow (``runs/lr_shift_hold.rst``). Each revision's views were built and passed
``check-views`` and ``check-pins`` in its call; the manifests name commit 520a764, where they were first
written, and their inputs did not change at 7109e4c.

CI passed on a clean clone of 7109e4c with an empty home folder, in 76 min 20 s beside the release run
(at a lower priority); it was not run alone, so its time alone is not shown.

What remains
------------

* A run of each revision with ``--record``, and ``runs/signoff.csv`` committed with its rows, before the
  revisions can pass ``record`` in a release run.
* Each revision caught 25 of 30 mutants of the all draw (83.3%, bar 85%). Survivors 2, 8 and 23 are
  those of the released levels (the derivative's draw has 29, an entry's ack select held at 1, in place of 2). Survivor 0 makes the released flit-room bound stricter in a pair of one
  beat; revision 3 leaves that count in place beside the second count, which admits every read that it
  does, so no bench can see the mutant. Survivor 27 holds the enable of a clock gate of the ack table at 1,
  which changes power, not function. Neither has a better test yet. Removing the released count from the
  revision's RTL, or a test of ``fresh_ready`` on its own, would address survivor 0.
* The project's equivalence job ended undecided on all three revisions (run ``admission_r3``); sign-off's
  ``equiv`` and ``rtl`` checks passed where they ran.
