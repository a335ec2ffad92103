Release 1.2 open items
======================

Release 1.2 (commit d82bb8d, ``runs/release_1_2.rst``) left four items open in its record: the 1.1 GHz
ECO GDS of the working copy differed from the clean clone's, the port timing figures of
``doc/integration.rst`` came from the release 1.1 layouts, the two bases gave sign-off's ``lock`` as not
applicable, and the rehearsal with a spare flop was judged by the frozen check alone. Each was taken up
on layouts rebuilt from commits whose RTL and flow give release 1.2's final DEF files, which ``make
check-release-def`` confirmed for both grades before anything else was run.

ECO GDS of the working copy and a clean clone
---------------------------------------------

The metal-only ECO of each grade was built in the working copy and in a clean clone of commit fe74715
(an empty home folder, ``build/`` a plain folder, the clone one folder deeper than the working copy's
build folder). RTL, ECO patches, constraints, stage scripts and the ECO rules of that commit are those
of d82bb8d, and its ``Makefile`` adds only the derivative's level setting. The clone ran ``make
GRADE=g1100 eco-function ECO=id_revision_metal`` and ``make eco-function ECO=id_revision_metal``, which
stream the GDS, and both passed. In the working copy the RTL was being parameterized at the time. There
the 1.1 GHz call built the layout and GDS of the ECO and then stopped at its bench case, which could
not be compiled from the half-changed top, and the 1.0 GHz ECO was built by its GDS target alone
with synthesis held (``make -o build/synth/inputs.hash -o build/synth/borkum_rtx.v
build/eco/id_revision_metal/flow/final.gds ECO=id_revision_metal``). Both working-copy bases were
release 1.2's final DEF. Checksums (sha256):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Base final DEF, both builds
     - ``9f6eff0ac9d9faec...``
     - ``b9ed90a088edfbdf...``
   * - ECO final DEF, both builds
     - ``4f0f0d41439155572cd3...``
     - ``f62ee06d41e80155965...``
   * - ECO GDS, working copy
     - ``a4275a489a41f918613a...``
     - ``cbd8d00039586ce668dc...``
   * - ECO GDS, clean clone
     - ``a4275a489a41f918613a...``
     - ``cbd8d00039586ce668dc...``

``scripts/gds_repeat.py compare`` found each pair equal byte for byte. Every DEF and GDS equals its
release 1.2 checksum in ``runs/release_1_2.rst``, and the 1.1 GHz ECO GDS equals the clean clone's GDS
of release 1.2 (``cbd8d000...``). The working copy's GDS of release 1.2 (``9f0409ca...``) was not made
again. Its build folder has since been replaced, so its records could not be compared with these, and
the cause of that difference is not known.

One way for equal DEF files to give other GDS bytes while the merge passes was found. The technology
file of the merge names the LEF files by paths relative to the real folder of the ECO. Where a path
does not resolve, KLayout reads the DEF without that LEF, makes dummy macros, drops the vias, prints
warnings and still writes the stream, and the GDS rule looked for ``ERROR`` lines only. The 1.1 GHz ECO
DEF streamed in a scratch folder with a technology file whose paths were one folder short gave
723,264 ``Invalid via name`` warnings, 189 ``Macro not found in LEF file`` and 3 ``Cannot determine
routing layers for via``, 204 structures instead of 207, and sha256 ``dada0d302c7fe227...`` after the
stamp.

The ECO's GDS rule (``mk/eco.mk``) now runs ``scripts/gds_repeat.py merge-log`` on the merge's log
before the stamp. It fails the GDS on every warning except the two that each good merge prints (the
DEF's units against the reader's database unit, and each empty macro that ``GDS_ALLOW_EMPTY`` admits).
It passed the logs of all four ECO streams above (4 expected warnings each) and failed the scratch
stream's log with one line for each of the three kinds. The technology file of the ECO is written again
on every call and kept only where its text changed, so a folder reached by another link or moved
streams with paths that resolve. ``make test-gds-merge-log`` passes ``tests/cases/gds_merge/clean.txt``
and requires the three failures of ``no_lef.txt`` and a failure on a missing log. It failed as it must
with a copy of the script that accepts every warning.

The 1.1 GHz ECO GDS of the working copy was then streamed again under the changed rule (``make
GRADE=g1100 build/g1100/eco/id_revision_metal/flow/final.gds ECO=id_revision_metal``). The technology
file came out equal and was kept, the merge check passed with its 4 expected warnings, and the stream
gave ``cbd8d00039586ce668dc...`` once more.

The base GDS rule in the ``Makefile`` still checks for ``ERROR`` lines alone and keeps a technology
file once written. It was not changed here.

Port timing figures of the integration notes
--------------------------------------------

The ring figures of ``doc/integration.rst`` (section Register ring between instances) came from the
release 1.1 layouts. In the clean clone of the previous section, ``make handoff integration-figures``
and ``make GRADE=g1100 handoff integration-figures`` built the hand-off views of the release 1.2 layouts
and read the functional models at SS and FF. Each manifest gave 19 files, commit fe74715 and a clean
tree, with the GDS equal to the release's (``9d12be91...`` and ``a2a630c1...``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, ps
     - ``spares_base_g1000``
     - ``spares_base_g1100``
     - ``routed_hold_12`` (1.1)
     - ``g1100_base`` (1.1)
   * - Latest clock to ``ring_out_*`` at SS
     - 312.9
     - 313.5
     - 312.1
     - 304.2
   * - The same with the 5% late derate
     - 328.6
     - 329.1
     - 327.7
     - 319.5
   * - Link budget
     - 3,671.4
     - 3,670.9
     - 3,672.3
     - 3,680.5
   * - Earliest change of ``ring_out_*`` at FF
     - 136.0
     - 143.8
     - 138.9
     - 139.0
   * - Largest hold of ``ring_in_*`` at FF
     - 26.4
     - 28.3
     - 17.8
     - 28.2
   * - Receiver lag
     - 101.5
     - 107.6
     - 113.1
     - 102.8
   * - Receiver lag, output derated
     - 94.7
     - 100.4
     - 106.2
     - 95.9

Against release 1.1 the 1.0 GHz grade lost 11.6 ps of receiver lag (113.1 to 101.5 ps), mostly
because the largest ring input hold at FF grew from 17.8 to 26.4 ps (now ``ring_in_data[8]``), and the
1.1 GHz grade gained 4.8 ps. The link budget moved by less than 10 ps in both. The ring table of the
integration notes now gives these figures and names the two runs.

The same clone then ran ``make compare-views clock-corners`` and ``make clock-targets`` for each grade
(``GRADE=g1100`` for the second). ``compare-views`` found 96 arcs within 2 ps of the block in each
grade. On the functional outputs that it reads (``flit_valid``, ``flit_data[0]``, ``cpl_valid``,
``cpl_data[0]``), the hand-off SDC made setup and hold 12.7 to 24.1 ps tighter than the block's own
constraints in ``borkum_rtx`` and 14.1 to 27.4 ps in ``borkum_rtx-g1100``, over the three corners,
against 10.9 to 32.0 and 10.6 to 36.9 ps on the release 1.1 layouts. The ``clk_core`` insertion at SS
equals the README's release 1.2 figures. At the three corners:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Grade, run
     - Corner
     - Latest register, ps
     - Mean of registers, ps
     - Skew, ps
   * - ``borkum_rtx``, ``spares_base_g1000``
     - SS
     - 293.8
     - 284.3
     - 59.6
   * - ``borkum_rtx``, ``spares_base_g1000``
     - TT
     - 228.6
     - 221.9
     - 42.2
   * - ``borkum_rtx``, ``spares_base_g1000``
     - FF
     - 195.9
     - 189.0
     - 32.3
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - SS
     - 288.1
     - 278.3
     - 60.6
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - TT
     - 227.4
     - 218.1
     - 41.7
   * - ``borkum_rtx-g1100``, ``spares_base_g1100``
     - FF
     - 195.8
     - 186.4
     - 31.1

The integration notes give these figures too (sections Views and Clocks). Their section Static drop
still gives the sign-off figures of run ``routed_hold_12``, because sign-off's ``ir`` check was not run
on the release 1.2 layouts here.

Lock in the release run
-----------------------

Sign-off's lock check compares the project's copies with the locked limits beside the project's root.
Where those are missing it is not applicable, and the release bars let that pass, which is why both
bases of release 1.2 gave ``lock`` as not applicable. From now on the locked limits are placed beside
the clone of a release run before its first ``make`` call, and the run starts with ``make
check-release-lock`` (``mk/release.mk``). It runs sign-off's lock command in the project's root and
fails unless the command passes, so a missing or changed locked file stops the run before anything is
built::

  make check-release-lock
  make signoff SIGNOFF_FLAGS=--release
  make signoff-eco SIGNOFF_FLAGS=--release

The 1.1 GHz grade runs the same three calls with ``GRADE=g1100`` in its own clone, with the locked
limits beside that clone too. ``RELEASE_LOCK_ROOT`` points the check at another folder.

The check was run in a clean clone of commit bf509ac with this change's ``mk/release.mk``, first with
an empty folder beside it and then with the locked limits placed beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Beside the clone
     - Result
   * - Empty folder
     - sign-off ends in an error (no locked file), and the check fails with ``FAIL lock in . did not
       pass, so a release run there would not judge it``
   * - The locked limits
     - ``PASS lock in .: pass files: 0 of 14 locked files are missing or changed``

In the same clone, with the locked limits beside it, ``signoff run signoff/borkum_rtx.toml --only lock``
gave ``PASS lock 3 of 3 items passed`` for both grades (``-D grade=g1100`` for the second), where the
release runs of 1.2 had given not applicable. A clean clone of commit fe74715, which lies before the
derivative's locked limits were added to the project, failed the same check with ``1 of 14 locked files
are missing or changed: signoff/borkum_rtx_lr.limits.toml``, so a release run from that commit would
now stop at its first call.

``make test-check-release-lock`` runs the check on an empty folder inside the build folder, where the
lock command answers not applicable. It passes only if the check fails there, and it passed.

Rehearsal with a spare flop
---------------------------

The rehearsal (``tests/cases/eco_spares/rehearsal_flop.txt``) registers ``access_q`` in a spare flop and
feeds a NAND2 whose output is left unread, so it has no RTL patch and its own RTL is the project's.
``make eco-rehearsal`` now runs ``make eco-rehearsal-equivalence`` after sign-off's frozen check and
fails if either fails. The equivalence is the ECO job of ``tools/equivalence.mk`` on the rehearsal's
netlist (``equivalence.v`` of its extraction) against the project's RTL, with the hints of the grade's
own synthesis, since no register of the RTL changes.

``make GRADE=g1100 eco-rehearsal`` ran in the working copy on the 1.1 GHz base (release 1.2's final
DEF), with the RTL of commit 0125a91, whose synthesis gives the released netlist
(``runs/released_levels_unchanged.rst``).
The mapping took ``spare_030_dff_1`` (12.2 um) and ``spare_093_nand2_0`` (3.3 um) as at release 1.2,
and the net comparison found two nets added and four rewired, all in the change::

  PASS  frozen       3 of 3 items passed, 238 s
  build/g1100/eco/rehearsal_flop/flow/equivalence.v is equal to the RTL of .: ... Verdict: EQUIVALENT (exit 0)

``make GRADE=g1100 test-eco-rehearsal-equivalence`` runs the same job against the RTL with
``tests/cases/mutants/flit_valid_reset.patch`` applied and passes only if the job fails. It ended
``NOT-EQUIVALENT (exit 1)`` with a difference at ``flit_valid``, so the test passed.

``make eco-rehearsal`` on the 1.0 GHz base mapped the change onto ``spare_089_dff_1`` (10.8 um) and
``spare_089_nand2_0`` (5.3 um), with two nets added and three rewired, all in the change::

  PASS  frozen       3 of 3 items passed, 335 s
  build/eco/rehearsal_flop/flow/equivalence.v is equal to the RTL of .: ... Verdict: EQUIVALENT (exit 0)

The fault case was run on the 1.1 GHz grade only. The spare flop and gate are still not switched in
any simulation, and the proof covers the function at the ports only. The flop's clock leaf and its
timing are judged by the frozen check and the ECO's own timing report alone.
