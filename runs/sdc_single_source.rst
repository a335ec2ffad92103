One functional SDC for both levels
==================================

The functional constraints of ``borkum_rtx`` and ``borkum_rtx_lr`` now come from one file,
``constraints/borkum_rtx_func.sdc``. The two levels differ only in their scan ports: the base has 18
chains and the derivative 22, and in both the last two chains hold the clk_hif and clk_ring flops
and all before them clk_core flops. The file takes the chain count from the width of ``scan_in`` in
the design it is read with, so it serves both levels without a variable and also when sign-off reads
it on its own. For the base it runs the same constraint commands as before, in the same order, with
the same ports.

``flow/levels/lr.mk`` no longer sets ``SDC_FUNC``, so the derivative's flow reads the base's file.
``constraints/borkum_rtx_lr_func.sdc`` stays, because the derivative's sign-off configuration names
it for the functional mode, and it holds only a ``source`` of the base's file. Sign-off reads every
SDC from the project's root, where that path resolves. The shift-mode SDC already served both
levels and is unchanged.

Constraints as the timer reads them
-----------------------------------

``make check-sdc-unchanged`` (``mk/sdc_compare.mk``) reads the routed database of the level and
grade, reads one SDC with ``clock_tree_built`` set, so that each port budget takes its reference
pin, and writes the constraints back with ``write_sdc`` (``scripts/sdc_written.tcl``). It does this
for the level's functional SDC at commit 79e6997, the last commit with a file for each level, and
for each file that the level reads now. ``scripts/sdc_compare.py`` then compares the written files
line by line, comment lines aside. The router exits 0 after an error in a script, so a file that
was not written, or a log with an error, fails the target.

The routed databases were those of the build folders used below, which hold the base grades'
layouts built again in the next section and the derivative's layout ``lr_first_pass`` (final DEF
``51b7653f...``). Every file written back equals the reference:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Level, grade
     - Files read now
     - Constraint lines
     - Scan port delays
   * - ``borkum_rtx``
     - ``borkum_rtx_func.sdc``
     - 2,413, equal
     - 72
   * - ``borkum_rtx-g1100``
     - ``borkum_rtx_func.sdc``
     - 2,413, equal
     - 72
   * - ``borkum_rtx_lr``
     - ``borkum_rtx_func.sdc``, ``borkum_rtx_lr_func.sdc``
     - 2,437, equal
     - 88

The commands were::

  make BUILD=<copy> THREADS=3 check-sdc-unchanged
  make BUILD=<copy>/g1100 GRADE=g1100 THREADS=3 check-sdc-unchanged
  make BUILD=<copy>/lr LEVEL=lr THREADS=3 check-sdc-unchanged

Each took 13 to 26 seconds. The 1.1 GHz grade's written files carry the 909 ps period of clk_core,
which ``CLK_CORE_PERIOD`` gives. The base's file of commit 79e6997, read for the derivative in the
same way (``SDC_UNDER_TEST`` set to a copy of it), failed with 24 lines missing and 8 added, because
it times ``scan_in[16]`` and ``scan_in[17]`` on clk_hif and clk_ring and leaves ports 18 to 21
without a budget.

Only the functional mode was compared. ``constraints/borkum_rtx_shift.sdc`` was not touched, and
both levels read it as before.

``make test-check-sdc-unchanged`` must see the comparison fail twice. The first case,
``tests/cases/sdc_changed/changed_func.sdc``, reads the base's file and then gives the clk_ring
chain's ``scan_out`` a 3000 ps output budget in place of 4000 ps. The second names a routed database
that does not exist.

``make test-check-sdc-unchanged`` passed for all three builds. For the base the changed case
failed as it must, naming one line on each side::

  FAIL .../changed/written/changed_func.sdc: 1 missing and 1 added against .../changed/reference/written.sdc
  - set_output_delay 4000.000000 -clock [get_clocks {clk_ring}] -max -add_delay -reference_pin [get_pins {spare_039_dff_1/CLK}] [get_ports {scan_out[17]}]
  + set_output_delay 3000.000000 -clock [get_clocks {clk_ring}] -max -add_delay -reference_pin [get_pins {spare_039_dff_1/CLK}] [get_ports {scan_out[17]}]

For the derivative the same line names ``scan_out[21]``.

Release 1.2's final DEF
-----------------------

A change to ``constraints/borkum_rtx_func.sdc`` changes the inputs of synthesis and of every layout
stage that reads the functional constraints, so both grades of the base were built again, from
synthesis to the final DEF, in copies of the working copy's build folders::

  make BUILD=<copy> FLOW_THREADS=3 THREADS=3 check-release-def
  make BUILD=<copy>/g1100 GRADE=g1100 FLOW_THREADS=3 THREADS=3 check-release-def

Both runs passed. Every stage from synthesis to the timing ECO ran again, on 3 threads against the
flow's 8. Each final DEF equals release 1.2's checksum, and the netlists equal those of the copied
builds, whose figures Released levels after the parameterization gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - ``borkum_rtx``
     - ``borkum_rtx-g1100``
   * - Synthesized netlist
     - ``fd87af53fcb498a1...``
     - ``f4e68a6444ff07b5...``
   * - Final DEF (``make check-release-def``)
     - ``PASS``, ``9f6eff0ac9d9faec...``
     - ``PASS``, ``b9ed90a088edfbdf...``
   * - Routed netlist ``final.v``
     - ``7d19608ec6acc7d4...``
     - ``0c46570adfdb0d33...``
   * - Time of the make call
     - 10 min 1 s
     - 9 min 9 s

The stage DEF files of the 1.0 GHz grade were also compared with those of the copied build, from the
floorplan to the repair stage, and each was byte-equal. The derivative was synthesized again with the
base's file (``make LEVEL=lr synth``, 30 seconds), and its netlist is byte-equal to the one of layout
``lr_first_pass`` (``24f79f187d70d6d6...``).

Not run
-------

* The derivative's layout was not built again. Its flow now reads another file, so its stages will
  run again on the next ``make LEVEL=lr`` call. The comparison above was made on its existing routed
  database.
* Sign-off was not run with the changed files. Its functional mode reads the same constraints, as
  the written files show for the routed databases.
* The hand-off views and the ECO revisions were not built again. They read the functional
  constraints through ``SDC_FUNC``, whose constraints are unchanged.
* The comparison reads the constraints without parasitics and after the tree only. The writer
  leaves out assigned delays, checks and transitions, none of which the functional SDC sets.
* CI does not run the comparison, because it needs a routed database, which CI does not build.
