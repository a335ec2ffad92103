Metal-only ECO: ID revision 2 on the spare cells
================================================

The ID revision change (revision byte 0x01 to 0x02) was rewritten in the kinds of the spare mix
(``eco/id_revision_metal/spare_changes.txt``: two NAND2, one NOR2, two XNOR2), proved before mapping,
and then mapped onto the spares of the routed base of each grade (runs ``spares_base_g1000`` and
``spares_base_g1100``, ``runs/spares_base.rst``) by ``make eco-function ECO=id_revision_metal``. The
ECO revisions are ``borkum_rtx-eco`` and ``borkum_rtx-g1100-eco``.

Proof before mapping
--------------------

``make GRADE=g1100 eco-premap ECO=id_revision_metal`` added the five gates as new cells beside the CSR
registers on a copy of the 1.1 GHz grade's routed layout of release 1.1 (``13_eco_timing.odb``), as a
functional ECO. The equivalence checker proved the ECO's netlist equal to the patched RTL::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

The same job against the released RTL ended undecided (exit 2) after 686 s, so it did not pass. Timing
at ``clk_core`` 0.909 ns, from the stage's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Endpoint
     - Scene, check
     - Released (ps)
     - Gates beside (ps)
   * - ``csr_rdata[0]/D``
     - func SS setup
     - 216.5
     - 155.9
   * - ``csr_rdata[1]/D``
     - func SS setup
     - 156.7
     - 104.4
   * - ``csr_rdata[0]/D``
     - func FF hold
     - 44.9
     - 58.7
   * - ``csr_rdata[1]/D``
     - func FF hold
     - 46.6
     - 60.1

Each gate costs about 43 to 45 ps at SS::

  54.8  903.3 v _073581_/Y (AO32x1_ASAP7_75t_R)
  42.7  946.1 ^ eco_id_skip_nand/Y (NAND2x1_ASAP7_75t_R)
  45.0  991.9 ^ eco_id_bit0_xnor/Y (XNOR2x1_ASAP7_75t_R)
        155.9   slack (MET)

The bench case ``+test=ring +seed=8`` (with ``+period_ns=0.908`` on the 1.1 GHz grade) fails on the
released RTL (``register 00 reads 52545801, expected 52545802``) and passes on the patched RTL, on both
grades.

Mapping and routing
-------------------

The spare mapping took the nearest free spare of each kind, all within 12 um of the cells that the gate
names. dont_touch was lifted on these five spares only.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Cell of the change
     - Kind
     - Spare, 1.0 GHz grade (distance)
     - Spare, 1.1 GHz grade (distance)
   * - ``eco_id_addr_nand``
     - NAND2
     - ``spare_030_nand2_0`` (3.4 um)
     - ``spare_094_nand2_0`` (7.9 um)
   * - ``eco_id_window_nor``
     - NOR2
     - ``spare_030_nor2_0`` (1.2 um)
     - ``spare_094_nor2_0`` (6.7 um)
   * - ``eco_id_skip_nand``
     - NAND2
     - ``spare_089_nand2_0`` (11.5 um)
     - ``spare_093_nand2_0`` (6.3 um)
   * - ``eco_id_bit0_xnor``
     - XNOR2
     - ``spare_089_xnor2_0`` (4.6 um)
     - ``spare_093_xnor2_0`` (5.0 um)
   * - ``eco_id_bit1_xnor``
     - XNOR2
     - ``spare_030_xnor2_0`` (7.7 um)
     - ``spare_094_xnor2_0`` (9.8 um)

On each grade 13 nets were touched and routed again, with every other net held: the five new nets
``eco_id_addr_high``, ``eco_id_window``, ``eco_id_skip``, ``eco_id_bit0`` and ``eco_id_bit1``, the QN
nets of ``addr_q[2]``, ``addr_q[3]`` and ``access_q`` (``_012473_``, ``_012474_``, ``_014272_``), the
old D nets of ``csr_rdata[0]``, ``[1]`` and ``[25]``, and the tie nets of the two groups used. The DEF
comparison with the base found exactly these 13 nets changed, and COMPONENTS, PINS, SPECIALNETS and
the rest of the file byte-equal, so no cell was added, moved or removed, filler included, and no other
net moved. No net had to be left unheld, so the clock targets and FF hold were not measured again.
The router left no DRC violation and no antenna violation.

Layers of the 13 nets, wire length in um and vias by count (``reports/eco_nets.rpt``)::

  1.0 GHz grade                       1.1 GHz grade
  layer      before   after           layer      before   after
  wire M2    19.638   28.998          wire M2    14.283   17.545
  wire M3    15.129   52.935          wire M3     9.255   37.446
  wire M4     4.104   24.720          wire M4     5.544   41.076
  wire M5     0.000    4.544          wire M5     0.000   28.560
  wire M6     0.000    2.784          via VIA12      56       65
  wire M7     0.000    2.560          via VIA23      61       83
  via VIA12      73      79           via VIA34      12       35
  via VIA23      72      87           via VIA45       0       14
  via VIA34      11      31
  via VIA45       0       2
  via VIA56       0       2
  via VIA67       0       2

The metal layers M2 to M7 and the vias between them changed; M1, the cells and the supply grid did
not.

Slack of the changed paths
--------------------------

Worst setup at SS and hold at FF through each new net, from the ECO stage's extraction at the grade's
period (``reports/eco_paths.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Net
     - 1.0 GHz setup (ps)
     - 1.0 GHz FF hold (ps)
     - 1.1 GHz setup (ps)
     - 1.1 GHz FF hold (ps)
   * - ``eco_id_addr_high``
     - 589.2
     - 92.1
     - 496.6
     - 95.6
   * - ``eco_id_window``
     - 589.2
     - 92.1
     - 496.6
     - 89.7
   * - ``eco_id_skip``
     - 310.1
     - 84.0
     - 113.9
     - 79.0
   * - ``eco_id_bit0``
     - 310.1
     - 67.9
     - 116.4
     - 67.6
   * - ``eco_id_bit1``
     - 179.7
     - 64.7
     - 85.0
     - 69.8

On the 1.1 GHz grade the worst changed path, into ``csr_rdata[1]``, has 85.0 ps at 0.909 ns, 19.4 ps
less than with the gates beside the registers in the proof before mapping. The design's worst slack
in every scene is that of the base.

Proof and sign-off of the ECO revisions
---------------------------------------

The routed netlist of each ECO was proved equal to the patched RTL by the equivalence checker
(``make eco-equivalence``, exit 0 on both grades). Sign-off of ``borkum_rtx-g1100-eco`` on the working
copy (``signoff run signoff/borkum_rtx_eco.toml -D grade=g1100 --record``)::

  PASS  frozen       3 of 3 items passed, 265 s        (base_layers, pins, outline: 0 changes)
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  rtl          7 of 7 items passed, 742 s
  PASS  slack        36 of 36 items passed, 234 s
  PASS  drc          3 of 3 items passed, 1147 s
  figures: ... period_ns=0.909 setup_slack_ns=0.069945 hold_slack_ns=0.010124 ...
  SIGNOFF PASS borkum_rtx-g1100-eco: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures were 0 cells added, removed, resized or moved, and 13 nets rerouted. The release
runs from a clean clone are in ``runs/release_1_2.rst``.

Rehearsal with a spare flop
---------------------------

``tests/cases/eco_spares/rehearsal_flop.txt`` registers ``access_q`` in a spare flop on ``clk_core``
and feeds a NAND2 whose output is left unread, so the function stays that of the base.
``make GRADE=g1100 eco-rehearsal`` mapped it onto ``spare_030_dff_1`` (12.2 um) and
``spare_093_nand2_0`` (3.3 um) and rerouted six nets, all in the change; the flop kept its clock leaf.
Sign-off's frozen check passed with base_layers, pins and outline held::

  PASS  frozen       3 of 3 items passed, 128 s

Bad inputs of the stage
-----------------------

``make test-eco-spares`` gives the mapping four bad changes, and it stops on each before any edit,
with no mapped DEF written::

  stops before any edit on tests/cases/eco_spares/unknown_kind.txt: is no kind of the spare mix
  stops before any edit on tests/cases/eco_spares/bad_pin.txt: NAND2 has no pin C
  stops before any edit on tests/cases/eco_spares/missing_input.txt: leaves input B2 of its AOI22 open
  stops before any edit on tests/cases/eco_spares/out_of_reach.txt: no free DFF spare on clk_hif within
  20.0 um of (61.26, 215.06) for eco_probe_flop; nothing was changed

``make test-compare-def-nets`` routes a small case clean, fails a case where a held wire shorts a
touched pin, and fails the comparison on a moved net and on a moved filler.

Not checked
-----------

* The rehearsal was judged by the frozen check alone; its netlist was not put through the equivalence
  checks.
* The held nets are special in the scratch design, so the router sees their metal but not a
  non-default spacing rule of theirs. The DRC check of sign-off found no violation.
* The ECO's timing figures come from the flow's own extraction; sign-off's are in its report. The
  hold figures at FF rest on the macros' typical-only views and are estimates.
