Release 1.4
===========

Release 1.4 adds revision 3 of the three released levels, ``borkum_rtx-r3``, ``borkum_rtx-g1100-r3`` and
``borkum_rtx_lr-r3`` (run ``admission_r3``, ``runs/admission_r3.rst``). Its release commit is ed19df9.
From one clone with the locked limits beside it, ``borkum_rtx-r3`` and ``borkum_rtx-g1100-r3`` were
signed off with ``--release`` at ed19df9 (the 1.1 GHz grade in a run of its own after the third run lost it to the memory limit), and ``borkum_rtx_lr-r3`` at 63166b2, whose
derivative's sign-off inputs are those of ed19df9 (section Derivative). The five released levels gave
their released DEF and GDS bytes at each of these commits. This record and the README's release table
were added in the commits after the release commit.

Release runs
------------

The clone is the clean clone of release 1.3 (made at a4b97a1, with the locked limits beside it and an
empty home folder), brought to each commit with ``git checkout``; ``git status`` showed no change before
each run. Each run started with ``make check-release-lock``, which passed (``pass files: 0 of 14 locked
files are missing or changed``), then built the released levels (``make gds`` for each base, ``make
eco-layout ECO=id_revision_metal`` for each grade) and ran ``make check-release-def`` on both grades,
which passed. Each revision's call was::

  make [GRADE=g1100 | LEVEL=lr] FLOW_THREADS=8 THREADS=N SIGNOFF_CORES=N signoff-r3 SIGNOFF_FLAGS=--release

``make signoff-r3`` builds the revision's views, runs sign-off, and then the project's equivalence job,
``make eco-bench``, ``make eco-mutants`` and the read admission's unit tests.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Commit
     - Revision (cores)
     - Outcome
   * - 7109e4c
     - all three (7)
     - SIGNOFF FAIL on ``record`` (no row of ``runs/signoff.csv``) and ``mutants`` (25 of 30, 83.3%) in
       each; every other check passed
   * - 63166b2
     - ``borkum_rtx_lr-r3`` (7)
     - ``SIGNOFF PASS borkum_rtx_lr-r3: 31 passed; not applicable: antenna, rebuilt, levels``, mutants
       26 of 30 (86.7%), record 20 of 20, faults 7 of 7
   * - 63166b2
     - ``borkum_rtx-r3`` (8)
     - ``SIGNOFF FAIL borkum_rtx-r3 (not signed off): 29 passed; failed: mutants``: 25 of 30, survivor 2
       still alive (``runs/mutant_survivors.rst``). The 1.1 GHz grade's call, queued behind it, was
       stopped before it started
   * - ed19df9
     - all three side by side (5)
     - ``SIGNOFF PASS borkum_rtx-r3: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
       mutants 26 of 30 (86.7%), record 20 of 20. The sign-off processes of ``borkum_rtx-g1100-r3`` and
       ``borkum_rtx_lr-r3`` were killed by the kernel when the 47 GB of memory ran out (each held about
       8 GB), so they gave no verdict
   * - ed19df9
     - ``borkum_rtx-g1100-r3`` (8), ``borkum_rtx_lr-r3`` (6)
     - ``SIGNOFF PASS borkum_rtx-g1100-r3: 31 passed; not applicable: antenna, levels, faults``, mutants 26 of 30 (86.7%), record 20 of 20, goals 5 of 5, from 11:56 to 12:45 UTC. The derivative's call was given the higher score for the memory limit so that the grade's
       would survive, and its sign-off was killed again after 10 min, with 39 GB in use, with no verdict

Three sign-off runs side by side need more memory than the machine has; two side by side, as at
7109e4c and 63166b2, passed. The verdicts above are the last lines of ``signoff run``. A killed run is
not a pass: it appears here only as the reason its revision was run again.

Derivative
~~~~~~~~~~

``borkum_rtx_lr-r3`` has its ``SIGNOFF PASS`` with ``--release`` at 63166b2, not at ed19df9. The only change
from 63166b2 to ed19df9 is the base's store run (a task in ``tb/borkum_rtx_tb.sv``, the grades' bench
top), its mutant list and one mutant patch. With both commits' RTL and bench patches applied to their
sources, every file of the derivative's bench (``design_lr.json``), its RTL, its sign-off configuration
and its constraints are the same at both commits, and the only differing source is
``tb/borkum_rtx_tb.sv``, which the derivative does not read. Its run at ed19df9 was not completed in this
session, so that the same verdict at ed19df9 is not shown.

Project checks in the release clone
-----------------------------------

* ``make eco-bench``: every run of each revision fails on the released RTL and passes on the changed RTL
  (the ID read and ``short_packets``): both grades at ed19df9, the derivative at 63166b2 and ed19df9.
* ``make eco-mutants`` at ed19df9: in the 1.1 GHz grade's call of the third run,
  ``+test=store +seed=9 +period_ns=0.908`` fails with ``slot_alloc_pair_free_202.patch``
  (``store_free_count: 571 beats held after the cases, 572 at the start``) and with
  ``slot_alloc_pair_free.patch``, and in the derivative's call ``+test=window +seed=9`` fails with
  ``ack_left_entry_195.patch`` (``renack_full_window: ACK_DROPPED rose by 0, expected 2 of the 2
  NACKs``), all as the target requires. The 1.0 GHz grade's and the last 1.1 GHz grade's were still
  building when the runs were stopped for this record.
  At 63166b2 the 1.0 GHz grade's run failed with ``slot_alloc_pair_free.patch`` (the change in every
  slot), as required. The derivative's build at 63166b2 failed because the run at ed19df9 had started in
  the same clone and removed its patched sources; that failure is not the target's.
* ``make test-admission``, ``make test-admission-recount``: pass, and reject both bad rules.
* The project's equivalence job ended undecided (exit 2) after 1,800 s wherever it ran to its end; in
  the 1.0 GHz grade's calls and the last 1.1 GHz grade's call it was stopped after sign-off, so that the
  next sign-off could start or the session could end.

Record
------

The ``record`` check compares a run's main figures with ``runs/signoff.csv``. The revisions' rows came
from one run of each with ``--record`` at 7109e4c, whose design and layouts are those of ed19df9, with the
checks that give the main figures (``design``, ``size``, ``bench``, ``placement``, ``routing``,
``power``, ``slack``, ``constrained``, ``exceptions``, ``goals``; ``SIGNOFF PARTIAL``, 10 passed in each),
committed in 63166b2. Every release run from 63166b2 passed ``record`` with 20 of 20 figures.

Released levels
---------------

Rebuilt at 7109e4c, 63166b2 and ed19df9, every released layout gave its released bytes, and no stage of
them was run again at the later two commits.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Layout
     - Release 1.3's record
     - Rebuilt at ed19df9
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

The sign-off inputs of the five released levels (RTL, bench, constraints, configurations) are those of
f1c0992, so they were not signed off again.

Revisions
---------

Figures of the passing runs' sign-off (``report.json``). Power, IR drop and hold at FF rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``borkum_rtx-r3`` (ed19df9)
     - ``borkum_rtx-g1100-r3`` (ed19df9)
     - ``borkum_rtx_lr-r3`` (63166b2)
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
   * - Mutants of the all draw, control draw
     - 26 of 30 (86.7%), 100%
     - 26 of 30 (86.7%), 100%
     - 26 of 30 (86.7%), 100%

The released levels' figures were +94.5, +69.9 and +65.2 ps setup and +10.4, +10.5 and +6.6 ps hold. The
derivative's hold at FF falls from +6.6 to +5.9 ps on its shift-mode port paths, where sign-off reads about
13 ps under the flow (``runs/lr_shift_hold.rst``). Each revision's views were built and passed
``check-views`` and ``check-pins`` in its call.

What remains
------------

* ``borkum_rtx_lr-r3``'s ``SIGNOFF PASS`` stands at 63166b2, with the same sign-off inputs as ed19df9; a
  run at ed19df9 itself is still to be made.
* Survivors 0, 8, 23 and 27 (and 2 of the derivative's draw, which its bench catches) are listed in
  ``runs/mutant_survivors.rst`` with their reasons. Survivor 0 is hidden by the second count by
  reasoning, not by a proof, and no port-level test can reach it; the design is not changed to remove it.
* The project's equivalence job ended undecided on all three revisions; sign-off's ``equiv`` and ``rtl``
  checks passed.
* CI's time alone on the release commit is that of the landing's CI run.
