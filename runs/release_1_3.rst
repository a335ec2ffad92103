Release 1.3
===========

Release 1.3 is commit f1c0992 for the long-reach derivative ``borkum_rtx_lr``, on the layout of run
``lr_closure`` (``runs/lr_closure.rst``), and for the four released levels: the 1.0 GHz grade
``borkum_rtx``, the 1.1 GHz grade ``borkum_rtx-g1100`` and their ECO revisions. All five were signed off
with ``--release`` from one clone of that commit (section Release run). An earlier attempt at commits
a4b97a1 and c89c878 is kept at the end (section Earlier attempt). This record and the README's release
table were added in the commits after the release commit.

Release run
-----------

The clone is a clean clone made at commit a4b97a1, with the locked limits beside it and an empty home
folder. Its build folder held every level's results from synthesis to GDS, the hand-off views and both
ECO revisions, built there at commits 1c51521 and a4b97a1 (section Earlier attempt). It was brought to
commit f1c0992 with ``git checkout``, and ``git status`` showed no change. The commits since a4b97a1 change
no input of the derivative's or the 1.0 GHz grade's build, so each stage found its inputs' content
unchanged and was not run again; the 1.1 GHz grade's bench runs and design description, changed at
c89c878, had been built there at that commit. Each level's hand-off manifest was written again, and
``check-views`` read it as ``19 files, commit f1c0992ec7b0, tree clean``.

``make check-release-lock`` passed (``pass files: 0 of 14 locked files are missing or changed``). Then,
one whole sign-off at a time on 14 cores, from 20:17 UTC on 2026-12-24 to 01:04 UTC on 2026-12-25::

  make LEVEL=lr FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release          89 min 49 s, exit 0
  make FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release                   60 min 4 s, exit 0
  make GRADE=g1100 FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release       49 min 40 s, exit 0
  make FLOW_THREADS=8 SIGNOFF_CORES=14 signoff-eco SIGNOFF_FLAGS=--release               44 min 20 s, exit 0
  make GRADE=g1100 FLOW_THREADS=8 SIGNOFF_CORES=14 signoff-eco SIGNOFF_FLAGS=--release   42 min 49 s, exit 0
  make check-release-def                                                                 exit 0
  make GRADE=g1100 check-release-def                                                     exit 0

The derivative's call ran beside CI for its first 24 minutes. The last lines of sign-off and of the two DEF checks::

  SIGNOFF PASS borkum_rtx_lr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS borkum_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS borkum_rtx-g1100: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS borkum_rtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS borkum_rtx-g1100-eco: 31 passed; not applicable: antenna, levels, faults
  PASS build/flow/final.def is release 1.2's final DEF (9f6eff0ac9d9...)
  PASS build/g1100/flow/final.def is release 1.2's final DEF (b9ed90a088ed...)

Each ``make`` call exited 0, so the project's targets of each level and their bad-input tests passed in
the same call.

Derivative
----------

=================================================  ============================================
Check                                              Result
=================================================  ============================================
final DEF against release 1.3's recorded checksum  equal, ``4af3130d...``
                                                   (``runs/release_1_3_lr_final_def.sha256``)
final GDS                                          ``a79bb1e0...``
``check-views``                                    19 files, commit f1c0992, tree clean
``compare-views``                                  96 arcs within 2 ps of the block
``check-pins``                                     802 pins and the outline equal to
                                                   ``runs/lr_first_pass_pins.lef``
``offset-evidence``                                18 macro clock pins, no offset; store and
                                                   manifest read slack at SS 505.4 to 630.2 ps
``xprop``                                          no unknown output after reset
``latency-bench``                                  twelve runs pass at 1.0 ns
``spare-reach``                                    18.6 um, channel registers judged, 0 faults
=================================================  ============================================

Figures of the release run. Hold at FF and the power and drop figures rest on the macros'
typical-only views and are estimates.

========================================  ==================  ===========================
Figure                                    Limit               ``borkum_rtx_lr``
========================================  ==================  ===========================
``clk_core`` period                       1.0 ns              1.000 ns
ingress throughput, 1,200 ns round trip   204.8 Gb/s          204.8 Gb/s
setup slack, SS                           0 ps                +65.2 ps
hold slack, FF                            0 ps                +6.6 ps
``clk_core`` insertion at SS; skew        350 ps; 80 ps       318.0 ps; 43.7 ps
hold buffers; SLVT cells                  under 8%; 25%       2.82%; 0.94%
die area                                  50,750 um2          50,672.6 um2
starting utilization with spares          53% +-1%            53.58%
power at TT; IR drop VDD                  3%                  114.5 mW; 1.28%
spare reach                               20 um               18.6 um, 163 groups
========================================  ==================  ===========================

These equal the figures of the attempt at a4b97a1.

Released levels
---------------

Both grades and both ECO revisions kept their layouts: each stage found its inputs unchanged, and the
final and ECO DEF and GDS files in the clone equal release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Result
     - Release 1.2
     - Same
   * - Final DEF, 1.0 GHz (``make check-release-def``)
     - ``9f6eff0a...``
     - ``9f6eff0a...``
     - yes
   * - Final DEF, 1.1 GHz (``make GRADE=g1100 check-release-def``)
     - ``b9ed90a0...``
     - ``b9ed90a0...``
     - yes
   * - Final GDS, 1.0 GHz; 1.1 GHz
     - ``9d12be91...``; ``a2a630c1...``
     - ``9d12be91...``; ``a2a630c1...``
     - yes
   * - ECO final DEF and GDS, 1.0 GHz
     - ``4f0f0d41...``, ``a4275a48...``
     - ``4f0f0d41...``, ``a4275a48...``
     - yes
   * - ECO final DEF and GDS, 1.1 GHz
     - ``f62ee06d...``, ``cbd8d000...``
     - ``f62ee06d...``, ``cbd8d000...``
     - yes

Sign-off's figures of both grades equal release 1.2's in the README: setup +94.5 ps and +69.9 ps, hold
+10.4 ps and +10.5 ps at FF (estimates), 83.9 mW and 87.2 mW, static drop 1.28% and 1.33% on VDD, and
the ``record`` check passed 18 of 18 figures against ``runs/signoff.csv`` in each run. The mutant checks
of the parameterized RTL: 26 of 30 of the all draw caught by each grade (86.7%), survivors 2, 8, 23 and
26, three set aside (15, 20, 21), and 20 of 20 of the control draw; the 1.1 GHz grade caught mutant 0
by its workload run at 1.0 ns (``test=workload,seed=1,period_ns=1.0``). The ECO revisions' figures equal
their bases' within 0.5 ps of hold (+10.4 ps and +10.1 ps at FF, estimates) and 0.1 mW. The frozen
check of each ECO revision held base layers, pins and outline against its base's final DEF, and each ECO
call's spare-mapping tests, rehearsal with a spare flop (its own ``frozen`` check, whose partial verdict
line follows the whole sign-off in the log) and, on the 1.1 GHz grade, proof before mapping passed in the
same call.

CI ran ``.ci/run`` on a clean clone of commit f1c0992 with an empty home folder, ``CI=true`` and
``CI_CORES=4``, beside the derivative's sign-off, and passed in 24 min 1 s.

Earlier attempt
---------------

The first attempt used the same clone. At commit 1c51521, whose build inputs a4b97a1 leaves unchanged,
``make LEVEL=lr FLOW_THREADS=8 gds handoff final-report grade-files`` built the derivative from synthesis
to GDS and its hand-off views (13 min 24 s). At a4b97a1, ``make LEVEL=lr ... signoff
SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS borkum_rtx_lr: 30 passed`` (70 min 11 s, exit 0), with the
same final DEF and figures as the release run above. Then, one whole sign-off at a time on 14 cores::

  make FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release              69 min 5 s, exit 0
  make check-release-def                                                            exit 0
  make GRADE=g1100 FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release  67 min 38 s, exit 2
  make GRADE=g1100 check-release-def                                                exit 0
  make FLOW_THREADS=8 SIGNOFF_CORES=14 signoff-eco SIGNOFF_FLAGS=--release          17:18 to 18:03 UTC

While the first sign-off ran, ``make eco-function eco-handoff ECO=id_revision_metal`` built both ECO
revisions on 4 threads (28 min 37 s and 29 min 35 s, exit 0). The last call's exit status was not kept,
since the script that timed it was stopped to hold back the 1.1 GHz ECO run; its log ends with the
rehearsal's equivalence and no error. Sign-off's last lines::

  SIGNOFF PASS borkum_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL borkum_rtx-g1100 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS borkum_rtx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.1 GHz grade caught 25 of 30 mutants of the all draw (83.3%, against at least 85%): the parameterized
RTL moved the draw, and its new mutant 0 in the packer survived at the grade's bench period of 0.908 ns
while the 1.0 GHz grade caught it. Commit c89c878 gives the grade a workload run at 1.0 ns, the better
test that catches it; neither the design nor the draw changed (``runs/mutant_survivors.rst``, section
Packer pairing level, 1.1 GHz grade). Every other check and the project's targets of that call passed.
The clone was then brought to c89c878::

  make GRADE=g1100 FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release      54 min 54 s, exit 0
  make GRADE=g1100 FLOW_THREADS=8 SIGNOFF_CORES=14 signoff-eco SIGNOFF_FLAGS=--release  45 min 1 s, exit 0

with the last lines::

  SIGNOFF PASS borkum_rtx-g1100: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS borkum_rtx-g1100-eco: 31 passed; not applicable: antenna, levels, faults

Mutant 0 was caught by ``test=workload,seed=1,period_ns=1.0``, and the grade caught 26 of 30 (86.7%).
The first call's targets, ``check-release-def`` among them, passed with their bad-input tests.
The commits between a4b97a1 and c89c878 change the derivative's integration notes, the grade's bench runs
(``flow/grades/g1100.mk``, ``signoff/grades/g1100.design.json``, ``signoff/grades/g1100.toml``), the
writer of that file and its CI test; none of them is read by the derivative's or the 1.0 GHz grade's
build or sign-off. Neither of those was run again at c89c878.

So that attempt did not stand on one commit, which led to the release run above. Its final and ECO DEF
and GDS checksums and its sign-off figures equal those of the release run. CI ran ``.ci/run`` on a clean
clone of commit c000f9a in the same way and passed in 29 min 54 s.
