Released levels after the parameterization
==========================================

Commit fe67113 makes the slot count, quiet time and ID parameters of the top, with defaults that give
the base, and moves the top's body into ``rtl/borkum_rtx_body.svh`` so that ``borkum_rtx_lr`` can
include it. The modules that the change touches are the top, the slot allocator, store, ingress FIFO,
fresh queue, packer, scheduler, completion unit and register block. Both speed grades and both ECO
revisions of release 1.2 build from this RTL, so they were built again from it and held against
release 1.2 in two ways: by the checksums of their layouts and by the equivalence check against the
RTL of release 1.2 (commit d82bb8d).

Rebuild
-------

A clean clone of commit 4bff09b (an empty home folder, ``build/`` a plain folder, nothing built), which
holds fe67113 and the derivative's first commits after it, built both grades from synthesis to the
final DEF and then each grade's metal-only ECO with its GDS and its proof against the patched RTL of
that commit::

  make check-release-def
  make eco-layout eco-equivalence ECO=id_revision_metal
  make GRADE=g1100 check-release-def
  make GRADE=g1100 eco-layout eco-equivalence ECO=id_revision_metal

Each synthesized netlist is byte-equal to the one that a clean clone of commit fe74715 (the RTL of
d82bb8d) synthesized, and so are the routed netlist of each grade and the netlist of each ECO revision.
Checksums (sha256) of the rebuilt levels against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - ``borkum_rtx`` (``-eco``)
     - ``borkum_rtx-g1100`` (``-eco``)
   * - Synthesized netlist
     - ``fd87af53fcb498a1...``
     - ``f4e68a6444ff07b5...``
   * - Final DEF (``make check-release-def``)
     - ``PASS``, ``9f6eff0ac9d9faec...``
     - ``PASS``, ``b9ed90a088edfbdf...``
   * - Routed netlist ``final.v``
     - ``7d19608ec6acc7d4...``
     - ``0c46570adfdb0d33...``
   * - ECO final DEF
     - ``4f0f0d41439155572cd3...``
     - ``f62ee06d41e80155965...``
   * - ECO GDS
     - ``a4275a489a41f918613a...``
     - ``cbd8d00039586ce668dc...``
   * - ECO netlist ``equivalence.v``
     - ``1a4fe0a072f02f27...``
     - ``024371060ed970d7...``

Both final DEF files equal release 1.2's checksum files (``runs/release_1_2_final_def.sha256``,
``runs/release_1_2_g1100_final_def.sha256``), which ``make check-release-def`` reported as ``PASS
build/flow/final.def is release 1.2's final DEF`` and its 1.1 GHz twin. The ECO DEF files and GDS equal
the checksums that ``runs/release_1_2.rst`` records for the clean clones of release 1.2, given there by
their first eight digits. The ECO net comparison found the 13 nets of the change and nothing else in
both grades, and the merge check of the ECO GDS passed. The proof of each ECO revision against the
patched RTL of commit 4bff09b ended ``EQUIVALENT (exit 0)``.

In the working copy, whose layouts had been built from the RTL of d82bb8d, ``make check-release-def``
and ``make GRADE=g1100 check-release-def`` synthesized from the parameterized RTL (the 1.1 GHz grade
in an earlier call), found the inputs of every layout stage unchanged, ran no layout stage and
passed with the same two checksums.

Equivalence with the released RTL
---------------------------------

``make released-equivalence`` (``mk/release.mk``) writes the RTL and ECO folders of commit d82bb8d into
the build folder with ``git archive d82bb8d rtl eco``, applies the released
``eco/id_revision_metal/rtl.patch`` to a copy of it, and runs the ECO equivalence job of
``tools/equivalence.mk`` twice: the grade's routed netlist (``final.v``) against the released RTL, and
the ECO revision's netlist (``equivalence.v`` of its extraction) against the released RTL with the
patch. The hints come from the clone's own synthesis of each. It was run from the working copy on the
clone's build folders::

  make released-equivalence BUILD=<clone>/build
  make GRADE=g1100 released-equivalence BUILD=<clone>/build/g1100

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Netlist, reference
     - ``borkum_rtx`` (``-eco``)
     - ``borkum_rtx-g1100`` (``-eco``)
   * - Routed ``final.v``, RTL of d82bb8d
     - ``EQUIVALENT (exit 0)``
     - ``EQUIVALENT (exit 0)``
   * - ECO ``equivalence.v``, RTL of d82bb8d with its ECO patch
     - ``EQUIVALENT (exit 0)``
     - ``EQUIVALENT (exit 0)``

Each job held ``scan_en`` at 0, took the scan outputs off both sides and left the three functional
clocks and ``scan_clk`` unchecked against each other (``control_rule: off``), as every equivalence job
of the project does. Each took under a minute on 8 threads.

``make test-released-equivalence`` runs the first job against the released RTL with
``tests/cases/mutants/flit_valid_reset.patch`` applied, which sets ``flit_valid`` on a core reset, and
passes only if the job fails. On the 1.0 GHz grade it ended ``NOT-EQUIVALENT (exit 1)`` with a
difference at ``flit_valid`` after about 3 minutes, so the test passed.

The four released levels are therefore unchanged by the parameterization: the bytes of both final
DEF files and of both ECO DEF files and GDS are release 1.2's, and every netlist is proved equal to the
RTL that release 1.2 was built from.

Not run
-------

* The hand-off views, the ECO's bench case and sign-off were not run on the rebuilt levels. The views
  depend only on the layouts and netlists above, which are byte-equal to release 1.2's.
* The fault case of the released equivalence was run on the 1.0 GHz grade only.
* The equivalence jobs leave glitches on clocks and resets and the crossings between the clocks
  unchecked, as the project's other equivalence jobs do.
* The layouts of the working copy's build folders were not built again from scratch.
