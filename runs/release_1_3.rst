Release 1.3
===========

Release 1.3 is commit a4b97a1. It adds the long-reach derivative ``borkum_rtx_lr`` on the layout of
run ``lr_closure`` (``runs/lr_closure.rst``). The four levels of release 1.2 were not signed off again
at this commit (section Not run). This record and the README's release table were added in the commits
after it.

Release run
-----------

A clean clone of commit a4b97a1 was made with the locked limits beside it and an empty home folder.
``make check-release-lock`` passed (``pass files: 0 of 14 locked files are missing or changed``). Then::

  make LEVEL=lr FLOW_THREADS=8 gds handoff final-report grade-files      13 min 24 s
  make LEVEL=lr FLOW_THREADS=8 SIGNOFF_CORES=14 signoff SIGNOFF_FLAGS=--release   70 min 11 s

The first call built every stage from synthesis to GDS and the hand-off views at commit 1c51521, whose
build inputs a4b97a1 leaves unchanged (it renews only ``runs/signoff.csv``); the clone was brought to
a4b97a1 before the second call, which found every build result current. The sign-off's last line::

  SIGNOFF PASS borkum_rtx_lr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``make`` call exited 0, so the project's targets and their bad-input tests passed in the same call.

=================================================  ============================================
Check                                              Result
=================================================  ============================================
final DEF against the working copy's               equal, ``4af3130d...`` (now
                                                   ``runs/release_1_3_lr_final_def.sha256``)
final GDS                                          ``a79bb1e0...``
``check-views``                                    19 files, commit a4b97a1, tree clean
``compare-views``                                  96 arcs within 2 ps of the block
``check-pins``                                     802 pins and the outline equal to
                                                   ``runs/lr_first_pass_pins.lef``
``offset-evidence``                                no offset, SS read slack 505.4 to 626.3 ps
``xprop``                                          no unknown output after reset
``latency-bench``                                  twelve runs pass at 1.0 ns
``spare-reach``                                    18.6 um, channel registers judged, 0 faults
=================================================  ============================================

Main figures
------------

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

Not run
-------

The issue of this release also asks for the four released levels to be signed off again at the same
commit with ``--release``, for ``make check-release-def`` on both grades there and for the ECO revisions'
DEF and GDS checksums. The derivative's release run ended after the session's time for whole runs, so
none of these was run from the clone. In the working copy, with the flow files of the release commit,
both grades were rebuilt from synthesis and ``make check-release-def`` passed on each (``9f6eff0a...``
and ``b9ed90a0...``). The clone built both grades' layouts and views at the release commit, and
their final DEFs equal release 1.2's by sha256 (``9f6eff0a...`` and ``b9ed90a0...``). Their sign-off, their
targets and the ECO revisions remain open, so release 1.3 holds the derivative alone, and the released
levels stay those of release 1.2.
