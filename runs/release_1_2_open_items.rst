Release 1.2 open items
======================

Release 1.2 (commit d82bb8d, ``runs/release_1_2.rst``) left four items open in its record: the 1.1 GHz
ECO GDS of the working copy differed from the clean clone's, the port timing figures of
``doc/integration.rst`` came from the release 1.1 layouts, the two bases gave sign-off's ``lock`` as not
applicable, and the rehearsal with a spare flop was judged by the frozen check alone. Each was taken up
on layouts rebuilt from commits whose RTL and flow give release 1.2's final DEF files, which ``make
check-release-def`` confirmed for both grades before anything else was run.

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
lock command answers not applicable. It passes only if the check fails there, and it did.
