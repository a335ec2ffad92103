GDS repeatability
=================

At releases 1.0 and 1.1 the GDS of a clean clone differed in its bytes from the working copy's,
although the final DEF files were equal. The GDS is made by the flow's merge script in KLayout, which
writes the layout with the writer's default options. These put the time of the run into the BGNLIB
record and into the BGNSTR record of every structure, so two streams of one DEF differ in those
records and nowhere else. The writer option of the technology file (``write-timestamps``) does not
reach the merge, because the script passes no options to the writer. A stream whose ``klayout.lyt``
had the option set to false still carried the time.

Streams compared
----------------

The final DEF of each grade was copied into scratch folders outside the working copy, at two depths,
and streamed with the Makefile's own commands for ``klayout.lyt`` and ``final.gds`` (as ``make -n``
prints them). The two streams of the 1.0 GHz grade ran eleven minutes apart, those of the 1.1 GHz
grade 17 seconds apart. ``scripts/gds_repeat.py compare`` read the streams record by record::

  FAIL BGNLIB time stamp: 1 differing, first library: 2026-12-23 19:26:18 in .../runA/build/flow/final.gds,
       2026-12-23 19:37:06 in .../clone/borkum_rtx/build/flow/final.gds
  FAIL BGNSTR time stamp: 170 differing, first VIA_VIA67: 2026-12-23 19:26:18 in ..., 2026-12-23 19:37:06 in ...
  ... differ in 171 records of 2 kinds

The built GDS of each grade, against a new stream of the same DEF, differs in the same records only
(171 for the 1.0 GHz grade, 205 for the 1.1 GHz grade, whose layout holds 204 structures). Cell
order, LIBNAME, UNITS, properties, paths and every element are equal. The LEF paths in the generated
technology file depend on the folder's depth, but they do not reach the GDS.

Fix
---

``scripts/gds_repeat.py stamp FILE`` sets the time stamps of BGNLIB and of every BGNSTR to zero in
place, which is what KLayout writes when its own time stamps are turned off. It walks the records and
refuses a stream that it can't frame (bad record length, no ENDLIB) before it writes anything. The
change to the two GDS rules (the flow's and the ECO's) runs it after the merge and makes
``scripts/gds_repeat.py`` a prerequisite of both, so that an existing GDS is streamed once more::

  python3 scripts/gds_repeat.py stamp $@ >> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -1 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }

With the rule so changed, each grade was streamed in two scratch builds, at 19:44 and 19:46
(``make -o final.def final.gds`` with ``BUILD`` set to the scratch folder):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stream
     - 1.0 GHz grade, sha256
     - 1.1 GHz grade, sha256
   * - Built GDS, as made
     - ``a2d25ba5...``
     - ``d7042e50...``
   * - Scratch streams, before the stamp
     - ``16fed924...``, ``550ea5d4...``
     - ``59f6f26a...``, ``d0bb5ade...``
   * - Every stream after the stamp, and the built GDS stamped
     - ``187fd6bf5f7597f5...``
     - ``a9969090edba9594...``

``scripts/handoff_manifest.py`` gave the same size and sha256 for ``borkum_rtx.gds`` in both scratch
builds. The stamp changes 2,394 bytes of the 1.0 GHz GDS and 2,460 of the 1.1 GHz GDS, all inside
the time stamps. KLayout reads the stamped GDS, and its layout comparison (``LayoutDiff`` with cell
mapping by name) finds it equal to the unstamped one:

==============  ===========  =========  ==========  ==========
Grade           Structures   Cells      Instances   Shapes
==============  ===========  =========  ==========  ==========
1.0 GHz         170          173        1,270,432   767,593
1.1 GHz         204          207        1,273,260   781,336
==============  ===========  =========  ==========  ==========

The three macro cells are referenced but empty, as ``GDS_ALLOW_EMPTY`` allows, which is why there are
more cells than structures.

Check of the comparison
-----------------------

``tests/cases/gds_repeat/cases.py`` writes a small library and three variants of it at test time. The
``test-gds-repeat`` target runs ``compare`` and ``stamp`` on them and fails unless each of the
following happens:

* ``changed.gds`` has another time, LIBNAME, structure order, one XY point and one property value, and
  ``compare`` fails with exactly six FAIL lines, one for each (``LIBNAME: 1 differing, ... 'LIB' and
  'OTHER'``, ``XY: 1 differing, first A record 5, element 0 (BOUNDARY)``, ``structure order: 2
  differing``, and so on).
* ``truncated.gds`` ends inside an XY record. ``stamp`` fails with ``bad record length 44 at offset 112``
  and leaves the file unchanged.
* ``compare`` against a missing file fails with ``FAIL cannot read ... none.gds``.
* ``first.gds`` and ``later.gds``, which differ in their time stamps alone, compare equal once both are
  stamped.

The target passed when run through a copy of the Makefile with the change applied and ``BUILD`` set to
a scratch folder. It failed with a copy of the script that skips the time stamps, at its check of the
BGNLIB line.

Not run
-------

* No whole build from a clean clone was run with the change. The streams above start from the built
  final DEF files.
* The same change to the ECO's GDS rule was not run.
* Sign-off's checks that read the GDS were not run on a stamped GDS.
* The other hand-off files (LEF, Liberty, SDC, SPEF, netlist) were not compared between builds.
