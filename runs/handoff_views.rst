Hand-off views
==============

The views that the NIC top takes (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, SDC of
each mode, offset list and scan chain list) were rebuilt with ``make handoff check-views
compare-views`` from the routed database of run ``reuse_fix_rebuilt``, in a copy of its build folder.
The targets ran from an export of commit 74ae38a with the hand-off files laid over it, because the
layout stages of the working copy were changing at the time, and with ``BUILD=build`` linked to the
copy, since the stage hashes record their input paths and any other ``BUILD`` reruns every stage.
Nothing of the layout was rerun. ``make check-views`` passed on the result::

  borkum_rtx.v: 28 ports, 792 bits
  borkum_rtx_SS.lib: mean clock to output 399.8 ps
  borkum_rtx_TT.lib: mean clock to output 292.4 ps
  borkum_rtx_FF.lib: mean clock to output 234.1 ps
  borkum_rtx_scan_chains.tsv: 18 chains, 14412 flops
  borkum_rtx_offsets.tsv: 14 clock pins
  outline: borkum_rtx.lef 151.740 x 227.610 um, borkum_rtx.gds 151.740 x 227.610 um
  MANIFEST.tsv: 15 files, commit b8df7f2f1171, tree dirty
  views agree

Timing models
-------------

Each model is written in a session of its own, whose log lists the fifteen cell libraries of that
corner and the three macro views, and no other. The FF model is FF-like: its mean clock-to-output
over the outputs is 234.1 ps against 399.8 ps at SS. The check fails if the three models are not in
that order, which is how a model written with another corner loaded would show.

The models agree with the block's own paths once they are read as a top reads them. The top adds
the pin's own capacitance (3.8 fF at ``flit_valid``) to its 5 fF load, because the output tables
count the whole net, and applies the block's 5% late derate. The clock-to-output arcs hold delays
without the derate, while the setup checks already include it. Read at 5 fF alone and without the
derate, the clock-to-output arcs were 11 to 36 ps below the block's.

The table reads each model at the port slews of the block's own path (0 ps, since the model SDC has
no driving cell) and at 5 fF plus the pin capacitance. The block timing comes from the router's
``report_checks`` on the routed database with extracted parasitics, one corner per session, under
the same SDC as the model (``constraints/borkum_rtx_func.sdc`` without ``set_driving_cell``). Setup
is the data path from the port plus the flop's setup less the capture clock latency. Clock to
output is the port's arrival after the clock edge at ``clk_core`` or ``clk_hif``. Times in ps.

==========================  ======  =========  =========  =========  ==========
Arc                         Corner  Model      Model,     Block      Difference
                                               derated    timing
==========================  ======  =========  =========  =========  ==========
setup rec_valid fall        SS      116.5      116.5      116.6      0.0
setup rec_data[0] fall      SS      19.8       19.8       19.8       0.0
setup ack_valid fall        SS      -88.7      -88.7      -88.7      0.0
setup ack_data[0] fall      SS      -78.1      -78.1      -78.1      0.0
clock to flit_valid rise    SS      459.0      481.9      481.8      +0.1
clock to flit_data[0] rise  SS      453.8      476.5      476.0      +0.4
clock to cpl_valid rise     SS      341.6      358.7      358.7      0.0
clock to cpl_data[0] rise   SS      379.2      398.1      397.9      +0.3
setup rec_valid fall        TT      64.1       64.1       64.1       0.0
setup rec_data[0] fall      TT      -6.6       -6.6       -6.6       0.0
setup ack_valid rise        TT      -88.7      -88.7      -88.7      0.0
setup ack_data[0] fall      TT      -84.6      -84.6      -84.6      0.0
clock to flit_valid rise    TT      334.7      351.5      351.4      +0.1
clock to flit_data[0] rise  TT      333.6      350.3      350.1      +0.2
clock to cpl_valid rise     TT      244.0      256.2      256.0      +0.1
clock to cpl_data[0] rise   TT      266.1      279.4      279.3      +0.1
setup rec_valid rise        FF      34.7       34.7       34.7       0.0
setup rec_data[0] rise      FF      -17.9      -17.9      -17.8      0.0
setup ack_valid rise        FF      -85.3      -85.3      -85.3      0.0
setup ack_data[0] rise      FF      -87.4      -87.4      -87.4      0.0
clock to flit_valid rise    FF      267.5      280.9      280.6      +0.2
clock to flit_data[0] rise  FF      269.3      282.8      282.4      +0.4
clock to cpl_valid rise     FF      190.4      200.0      199.7      +0.3
clock to cpl_data[0] rise   FF      204.3      214.5      214.3      +0.2
==========================  ======  =========  =========  =========  ==========

Constraints
-----------

Neither SDC at hand stands alone. ``write_sdc`` names internal register clock pins
(``-reference_pin``, 1,566 times in the func mode at SS) and the SS library in every
``set_driving_cell``, and the files in ``constraints/`` source the sign-off command's SDC procedures and read the flow
variable ``clock_tree_built``. The hand-off SDCs are therefore written per mode and corner from the
constraints as the router read them. Each input delay holds the budget plus that corner's late
(``-max``) or early (``-min``) clock latency to the reference register, each output delay the budget
less the early (``-max``) or late (``-min``) latency, and the library is left out of
``set_driving_cell``. The reference register is picked at each corner alone, as sign-off
does in its one-corner sessions, so the SS and FF files count from different registers.

The table gives the worst slack from or to each port under the block's constraints, under the
hand-off SDC on the routed block, and under the hand-off SDC on the timing model alone, linked in a
netlist that holds only the block (in ps). Inputs agree. Outputs are 11 to 28 ps tighter with the
hand-off SDC, which cannot carry the reconvergence credit that an output delay with a reference pin
gets. The model alone reads within 1.3 ps of the block.

==============  ======  ============  ============  ============
Port            Corner  Block,        Block,        Model,
                        constraints   hand-off SDC  hand-off SDC
==============  ======  ============  ============  ============
rec_valid       SS      413.2         413.2         413.1
rec_data[0]     SS      507.1         507.1         507.0
ack_valid       SS      220.8         220.8         219.5
ack_data[0]     SS      229.8         229.8         229.7
flit_valid      SS      321.8         298.1         297.7
flit_data[0]    SS      331.9         303.8         303.1
cpl_valid       SS      527.1         509.4         509.1
cpl_data[0]     SS      487.9         470.2         469.7
rec_valid       TT      510.4         510.4         510.3
rec_data[0]     TT      578.3         578.3         578.3
ack_valid       TT      303.6         303.6         302.3
ack_data[0]     TT      311.9         311.9         311.8
flit_valid      TT      388.7         368.0         367.8
flit_data[0]    TT      387.0         369.3         369.0
cpl_valid       TT      592.8         579.7         579.5
cpl_data[0]     TT      569.5         556.4         556.3
rec_valid       FF      562.1         562.1         562.0
rec_data[0]     FF      612.6         612.6         612.6
ack_valid       FF      339.5         339.5         338.3
ack_data[0]     FF      348.7         348.7         348.6
flit_valid      FF      426.2         411.4         411.2
flit_data[0]    FF      429.2         409.7         409.3
cpl_valid       FF      630.1         619.3         619.1
cpl_data[0]     FF      615.5         604.7         604.6
==============  ======  ============  ============  ============

Extraction, offsets and scan chains
-----------------------------------

The flow extracts once, with ``rcx_patterns.rules``, the kit's only set of RC rules (one density
model, no maximum or minimum corner). One SPEF is shipped, ``borkum_rtx_nominal.spef``, and serves
every corner. SS with maximum RC and FF with minimum RC cannot be extracted with this kit.

The offset list joins ``flow/offsets.tsv`` with the decision for each macro clock pin that
``make offset-evidence`` writes. That target is phony, so the hand-off gives its output file a rule
that calls it. The list holds 14 clock pins on the ten macros, none with an offset: the four register
files' ``wclk`` (``clk_hif``) and ``rclk`` pins are not eligible, and the six SRAMs have 487.3 to
612.1 ps of read setup slack at SS (estimates, on the SRAMs' typical-only views) against the 50 ps
below which one would be scheduled.

The chain list is traced through the routed netlist from each ``scan_in`` port to its ``scan_out``
port, through buffers and inverters, and must agree with the flow's chain report in length and end
flops. It gave 18 chains and 14,412 flops. It can be replaced by the flow's own list by setting
``HANDOFF_SCAN_ORDER``, and ``make check-views`` traces the netlist again to hold whichever list is
shipped to it, flop by flop.

Checks and gaps
---------------

``make test-check-views`` runs the check on ``tests/cases/bad_views`` (a LEF with a missing port and
a narrow bus, a Liberty cell with a wrong direction, an SDC that names a missing port and clocks one,
a chain list with two flops swapped, an offset list that names a missing instance, a GDS 2 um
taller than the LEF and a manifest with a wrong checksum), which gave eleven failures, and once more
without the GDS, which fails on the missing file.

The following were not checked. Hold checks and the models' early (min) arcs were not compared with
the block. The models leave out exceptions given with ``-through`` or ``-to`` (a warning of the model
writer), and arcs through the SRAMs rest on their typical-only views, so they are estimates; none of
the arcs above passes an SRAM. ``ack_data[63:25]`` drive nothing in the netlist and have no arcs in
the models. The shift mode has SDC but no timing model. The manifest records the commit of the
working copy at the time it is written (here b8df7f2 with uncommitted changes, while the export
was of 74ae38a, which differs only in records and the offset evidence), so only a clean checkout
gives an exact commit.

Release layout
--------------

On the layout of release 1.0 (run ``routed_hold_12``, working copy of commit b77844f with only records
changed), ``make handoff`` rebuilt every view and ``make check-views`` passed::

  borkum_rtx.v: 28 ports, 792 bits
  borkum_rtx_SS.lib: mean clock to output 390.1 ps
  borkum_rtx_TT.lib: mean clock to output 286.6 ps
  borkum_rtx_FF.lib: mean clock to output 230.2 ps
  borkum_rtx_scan_chains.tsv: 18 chains, 14412 flops
  borkum_rtx_offsets.tsv: 14 clock pins
  outline: borkum_rtx.lef 151.740 x 227.610 um, borkum_rtx.gds 151.740 x 227.610 um
  MANIFEST.tsv: 15 files, commit b77844f0a41d, tree dirty
  views agree

The mean clock to output is lower than above because this layout has the chains stitched by clock
leaf and the supply grid of ``runs/ir_drop.rst``, which ``reuse_fix_rebuilt`` did not. ``make
compare-views`` gave the same 24 arcs, each within 0.3 ps of the block's own timing once derated as
above; for example clock to ``flit_valid`` at SS is 473.1 ps in the model and 472.9 ps in the block,
and setup at ``ack_valid`` at FF is -80.6 ps in both. The gaps listed above stay as they are.

Both modes and hold arcs, release 1.1
-------------------------------------

The hand-off now has a timing model for each mode and corner, ``borkum_rtx_<mode>_<corner>.lib`` for
``func`` and ``shift`` at SS, TT and FF, each written in a session of its own from the constraints
without ``set_driving_cell``. ``make compare-views`` compares setup and hold arcs and both
clock-to-output edges of both modes with the block's own timing at the same corner, and fails beyond
2 ps: in shift mode at ``scan_en``, ``scan_in[0]``, ``[16]``, ``[17]`` and ``scan_out[0]``, ``[15]``,
``[16]``, ``[17]``, in functional mode at the ports above. On the layouts of release 1.1
(``make handoff targets`` on the working copy before the release run of 1.1):

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``borkum_rtx``, ``routed_hold_12``
     - ``borkum_rtx-g1100``, ``g1100_base``
   * - Mean clock to output, func SS, TT, FF
     - 390.1, 286.6, 230.2 ps
     - 386.7, 283.4, 227.2 ps
   * - Mean clock to output, shift SS, TT, FF
     - 442.6, 329.3, 268.3 ps
     - 441.5, 327.3, 265.7 ps
   * - Arcs compared, largest difference of setup and hold arcs
     - 96, 0.0 ps
     - 96, 0.1 ps
   * - Largest difference of clock-to-output arcs, late and early
     - 0.7 and 0.4 ps
     - 0.7 and 0.4 ps
   * - ``make check-views``
     - views agree
     - views agree

``make test-compare-views`` rejects ``tests/cases/bad_compare`` (a hold arc 5 ps above the block's
path), a missing report and a missing arc. The one SPEF still serves every corner. The models still
leave out exceptions given with ``-through`` or ``-to``, and arcs through the SRAMs rest on their
typical-only views.
