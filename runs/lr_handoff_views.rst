Hand-off views of borkum_rtx_lr
===============================

The long-reach derivative now builds the same hand-off as the base with ``make LEVEL=lr``: GDS, LEF,
the scan-inserted netlist, SDC and Liberty of each mode at SS, TT and FF, the SPEF, the offset list
with its evidence, the 22 scan chains, the spare list and the manifest. The views were built on the
routed database of layout ``lr_first_pass`` (final DEF ``51b7653f...``), in a build folder of their
own, from an export of commit 7cae4d8 with the hand-off files laid over it, because the layout
stages and constraints of the working copy were changing at the time. The layout files (the timing
ECO database and the final DEF, netlist, GDS and SPEF) were held with ``make -o``, so no layout stage
ran again. The manifest records the working copy's commit (3788b5a, tree dirty), so only a clean
checkout gives an exact one. Every session ran on 3 threads.

::

  make LEVEL=lr FLOW_THREADS=3 handoff check-views compare-views
  make LEVEL=lr xprop test-xprop latency-bench test-latency-bench
  make LEVEL=lr check-pins test-check-pins test-check-views test-offset-evidence

Views
-----

``make LEVEL=lr check-views`` passed::

  borkum_rtx_lr.v: 28 ports, 800 bits
  borkum_rtx_lr_func_SS.lib: mean clock to output 412.7 ps
  borkum_rtx_lr_func_TT.lib: mean clock to output 304.1 ps
  borkum_rtx_lr_func_FF.lib: mean clock to output 245.2 ps
  borkum_rtx_lr_shift_SS.lib: mean clock to output 503.9 ps
  borkum_rtx_lr_shift_TT.lib: mean clock to output 377.4 ps
  borkum_rtx_lr_shift_FF.lib: mean clock to output 309.4 ps
  borkum_rtx_lr_scan_chains.tsv: 22 chains, 17374 flops
  borkum_rtx_lr_offsets.tsv: 18 clock pins
  borkum_rtx_lr_spares.tsv: 1872 spare cells, 0 used
  outline: borkum_rtx_lr.lef 183.816 x 275.670 um, borkum_rtx_lr.gds 183.816 x 275.670 um
  MANIFEST.tsv: 19 files, commit 3788b5ab60c9, tree dirty
  views agree

The check now also holds the chain list to the chain count of ``SCAN_CHAINS`` (18 in the base, 22
in the derivative). Each model was written in a session of its own, one mode and one corner, and the
three corners of each mode come in the order SS, TT, FF, as the check requires.

``make LEVEL=lr compare-views`` compared 96 arcs with the block's own timing at the same corner, all
within the 2 ps tolerance. In shift mode the compared ports now follow the chain count: ``scan_in``
and ``scan_out`` of chain 0, of the last clk_core chain (19), of the clk_hif chain (20) and of the
clk_ring chain (21). In the base these are chains 0, 15, 16 and 17, as before.

==========================================  ==========
Arcs of ``lr_first_pass``                   Largest difference
==========================================  ==========
setup and hold, both modes                  0.0 ps
clock to output, late (derated)             0.6 ps
clock to output, early (derated)            0.4 ps
==========================================  ==========

Offsets
-------

``scripts/offset_evidence.tcl`` took the base's macro count as fixed (four 256x128 SRAMs). It now
reads the macros of the level from ``EVIDENCE_MACROS``, which the make file sets to eight 256x128,
two 256x64 and four 64x64 macros for the derivative, and it fails on a macro that the level does not
list. The scheduler's store address pins are found in both depth halves. On ``lr_first_pass`` the
fourteen macros have eighteen clock pins, and none needs an offset. Figures are of SS, derated, and
rest on the typical-only SRAM views, so they are estimates.

=====================================  ===================  ============================
Clock pins                             SS read setup, ps    SS clock arrival, ps
=====================================  ===================  ============================
store, lower depth half (4)            454.2 to 478.9       324.7 to 341.8
store, upper depth half (4)            502.9 to 520.2       323.3 to 341.5
manifest (2)                           607.0 and 610.2      317.0 and 320.7
=====================================  ===================  ============================

Every SRAM read path is above the 50 ps ``OFFSET_MIN_SLACK``, so the offset list is empty and the
shipped list gives each pin's slack with its decision. The register stages after the macros meet SS
setup by 423.9 ps (record register to rotator) and 197.0 ps (scheduler to store address).

Latency and four-state run
--------------------------

The latency case of the 1.0 GHz grade now binds into the bench top that the level's design
description names (``borkum_rtx_lr_tb`` for ``design_lr.json``), and ``make LEVEL=lr latency-bench``
runs all twelve runs of the derivative at 1.0 ns against one ``clk_hif`` cycle and 14 ``clk_core``
cycles past each record's own FIFO wait. Every run passed. Records of the store, loss, resets and
old-ack runs pass through the store's depth mux on their replays, which stop the check until the next
core reset, so the figure is of fresh records, as for the base. Worst is in cycles past the wait.

==============  ========  ===================  ========  =========
Run             Records   Not checked after a  Worst     Longest
                checked   replay, stall, reset           wait
==============  ========  ===================  ========  =========
workload        4,992     5,884                12.20     0
short_packets   2,991     0                    12.95     200
old_ack         1,519     1,092                13.95     3
store           1,093     6,257                12.95     788
mixed           19        2,690                12.20     0
latency         1,888     0                    13.95     2
cplstall        240       1,795                13.95     0
loss            174       2,275                13.70     2
window          256       1,523                12.70     0
resets          1,762     1,881                13.96     2
ring            200       0                    13.95     2
scan            100       280                  13.95     2
==============  ========  ===================  ========  =========

The short-packet and store runs hold records in the ingress FIFO for 200 and 788 cycles while the
window or the store is full, so their total latency (up to 801.2 ns in the store run) is set by that
wait, which the bound adds. The bench was built with the simulator on 3 jobs.

``make LEVEL=lr xprop`` ran the four-state testbench on the derivative's RTL and top with its 22 scan
chains and its quiet time of 2,048 cycles. No output was unknown after reset (25 flits, 3 packets, 12
completions, 2 ring words). The testbench takes the level's top, scan width and quiet time from
``tests/xprop/level_lr.svh``.

Checks of bad inputs
--------------------

Each check was seen to fail on a bad input of the derivative:

===========================  ======================================================================
Target                       Bad input and failure
===========================  ======================================================================
``test-offset-evidence``     five inputs, each failing on its own line: a third store bank in the
                             offset list, missing parasitics, a 1,000 ps margin (all 10 SRAM clock
                             pins fail), the base's four 256x128 macros (``FAIL 8 instances of
                             fakeram_256x128 found, 4 expected``) and an upper-depth store pin
                             listed twice (``tests/cases/offset_evidence_lr/offsets.tsv``)
``test-xprop``               the egress without the reset of ``flit_valid``, in the derivative's file
                             list: ``FAIL flit_valid unknown in 4 samples, first at 32.000 ns``
``test-latency-bench``       TEST_The latency case of the 1.0 GHz grade now binds into the bench top that the level's design
description names (``borkum_rtx_lr_tb`` for ``design_lr.json``), and ``make LEVEL=lr latency-bench``
runs all twelve runs of the derivative at 1.0 ns against one ``clk_hif`` cycle and 14 ``clk_core``
cycles past each record's own FIFO wait. Every run passed. Records of the store, loss, resets and
old-ack runs pass through the store's depth mux on their replays, which stop the check until the next
core reset, so the figure is of fresh records, as for the base. Worst is in cycles past the wait.

==============  ========  ===================  ========  =========
Run             Records   Not checked after a  Worst     Longest
                checked   replay, stall, reset           wait
==============  ========  ===================  ========  =========
workload        4,992     5,884                12.20     0
short_packets   2,991     0                    12.95     200
old_ack         1,519     1,092                13.95     3
store           1,093     6,257                12.95     788
mixed           19        2,690                12.20     0
latency         1,888     0                    13.95     2
cplstall        240       1,795                13.95     0
loss            174       2,275                13.70     2
window          256       1,523                12.70     0
resets          1,762     1,881                13.96     2
ring            200       0                    13.95     2
scan            100       280                  13.95     2
==============  ========  ===================  ========  =========

The short-packet and store runs hold records in the ingress FIFO for 200 and 788 cycles while the
window or the store is full, so their total latency (up to 801.2 ns in the store run) is set by that
wait, which the bound adds. The bench was built with the simulator on 3 jobs.
``test-check-pins``          the derivative's pins with ``scan_out[21]`` dropped and ``scan_in[21]``
                             moved by 0.144 um: two failures, ``FAIL pin scan_out[21] missing`` and
                             ``FAIL pin scan_in[21] shape moved or resized on M7``
``test-check-views``         the derivative's views held to the base's 18 chains:
                             ``FAIL borkum_rtx_lr_scan_chains.tsv: 22 chains, the settings give 18``
===========================  ======================================================================

Pins
----

The derivative has no released floorplan, so ``make LEVEL=lr check-pins`` holds its LEF to the pins
and size of its first layout, which its integration notes give (``runs/lr_first_pass_pins.lef``,
written by ``scripts/released_floorplan.py pins`` from this hand-off LEF). It passed with 802 pins
and a size of 183.816 by 275.67 um. A later layout that moves a pin fails it until the integration
notes and the reference are written again.

Base
----

Of the base's targets, only ``make xprop`` (no unknown output after reset, 25 flits, 12
completions) and ``make test-check-pins`` were run again after these changes, and both passed. The
others were not run, for lack of time. Its final DEF
was not touched (``9f6eff0a...``, release 1.2's), and no flow stage script changed. The base reads
the same defaults as before: four 256x128 macros in the evidence, its shift-mode ports 0, 15, 16 and
17, ``design.json`` with ``borkum_rtx_tb`` in the latency case and ``flow/grades/released_floorplan``
in the pin check. The four-state testbench now drives all 18 scan inputs of the base, where it had
16. ``check-views``, ``compare-views``, ``latency-bench``, ``offset-evidence``, ``check-pins`` and
their tests must be run again on the base before these changes are relied on there.

Not run and weaknesses
----------------------

- The views were not built on the derivative's next layout, whose SRAM clock buffers and spare groups
  move. The rules read only the level's settings and the routed database, so ``make LEVEL=lr handoff``
  rebuilds them there.
- The export's functional SDC was ``constraints/borkum_rtx_lr_func.sdc`` of commit 7cae4d8. The
  derivative now reads the single functional SDC, whose written-back constraints are recorded as equal,
  and the views were not written again from it.
- ``check-release-def`` does not apply, since the derivative has no released DEF.
- The one SPEF serves every corner, as in the base. Arcs through the SRAMs rest on their typical-only
  views.
- An offset listed on a register-file clock pin is reported as not eligible but does not fail the
  evidence.
