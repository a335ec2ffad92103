ECO targets on the derivative
=============================

The ECO targets take the derivative with ``LEVEL=lr``: its start is its own released layout
(``13_eco_timing.odb``, final DEF and spare list of ``build/lr/flow``), its RTL list
``rtl/files_lr.f``, its design description ``design_lr.json`` with bench top ``borkum_rtx_lr_tb`` and
the bench files listed there, and its top ``borkum_rtx_lr``. They were run on a test change kept in
``tests/cases/eco_lr``: the gate change, RTL patch and ID of ID revision 2 of the base, with a bench
patch of the derivative's own package, so that an ID read returns 0x52545882 in place of 0x52545881.
The RTL patch and the change file are those of ``eco/id_revision_metal``, since the derivative reads
its ID from the same register block and keeps its register map.

Run
---

::

  make LEVEL=lr eco-function ECO=lr_test ECO_SPEC=tests/cases/eco_lr FLOW_THREADS=4 THREADS=4 \
    BUILD=SCRATCH/build/lr ECO_START_ODB=... ECO_START_DEF=... ECO_START_SPARES=...

The start files were copies of the derivative's released layout of release 1.3 in a folder of their
own, and the scripts were those of commit e6caab2. The whole target took 32 min, most of it in the two
bench builds on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Spare mapping
     - Five spares, each within 9.64 um of the cells that its gate names (``spare_041`` and
       ``spare_125``)
   * - Routing and DEF comparison
     - 13 nets changed, all in the change (5 added, 8 rewired); COMPONENTS, PINS and SPECIALNETS
       byte-equal to the start; wires on M2 to M5 and vias VIA12 to VIA45 changed
   * - Timing of the ECO layout
     - Worst setup +56.6 ps (func SS) and worst hold +20.1 ps (func and shift FF), the released
       layout's own figures
   * - Equivalence with the patched RTL
     - ``Verdict: EQUIVALENT (exit 0)`` in 49 s, hints from the patched RTL's synthesis
   * - Bench (``+test=ring +seed=8``, derivative's bench)
     - Fails on the released RTL, passes on the patched RTL

With ``ECO_BENCH_TEST="+test=ring +seed=8;+test=window +seed=9"``, a list of two runs of which the
second passes on the released RTL as well, ``make LEVEL=lr eco-bench`` reused the changed program, passed
the ring run and failed as required::

  bench +test=ring +seed=8: fails on the released RTL, passes on the changed RTL
  FAIL bench +test=window +seed=9 passed on the released RTL

The design description of the revision is ``design_lr.json`` with the patched sources, and no bench
run was added, since the test change has no ``bench_runs.txt``.

Hand-off views
--------------

``make LEVEL=lr eco-handoff`` on the same ECO (with ``OFFSET_EVIDENCE`` naming the copy of the
released offset evidence) built the derivative's views from the ECO's folder in 3 min 45 s.
``check-views`` found that they agree (28 ports, 22 chains of 17,374 flops, 1,956 spare cells with 5
used, outline 183.816 x 275.670 um in LEF and GDS, 19 files in the manifest), and ``check-pins`` found
the 802 pins and the size equal to ``runs/lr_first_pass_pins.lef``.

Not run
-------

- ``eco-premap`` with ``LEVEL=lr``.
- The revision's own change files, which did not exist when these runs were made.
