ID revision 2 on spare cells
============================

This is the change of ID revision 2 written for the metal-only ECO of release 1.2. An ``ID`` read
returns 0x52545802 in place of 0x52545801 and nothing else changes, exactly as in ID revision 2.
Every gate is of a kind of the spare mix (``flow/spare_mix.tsv``), so that each can be mapped onto a
free spare of its kind in the base layout of either grade.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``spare_changes.txt``
     - The gate change, by spare kind
   * - ``rtl.patch``
     - ``ID_VALUE`` of ``rtl/rtx_csr.sv``, the same patch as ID revision 2
   * - ``bench.patch``
     - ``ID_VALUE`` of ``tb/rtx_tb_pkg.sv``, the same patch as ID revision 2

Gate change
-----------

In the access cycle of an ``ID`` read the old D nets of ``u_csr.csr_rdata[0]`` and
``u_csr.csr_rdata[1]`` carry 1 and 0. An XNOR gate in front of each D pin inverts its old D net in that
cycle alone and passes it unchanged in every other cycle, so the registers load 0 and 1.

The decode of an ``ID`` read takes three gates. It uses the old D net of ``u_csr.csr_rdata[25]``,
which is 1 in the access cycle only on a read of ``ID`` or of one of the event counters at 0x07 to
0x0B. A write, a bad access and every other register load 0 into bit 25. The counters are told apart
by ``addr_q[2]`` and ``addr_q[3]``, one of which is set at each counter address. The decode therefore
needs neither ``write_q`` nor the other six address bits. It holds only for the released register map,
and the equivalence check below proves it.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Cell
     - Kind
     - Output
   * - ``eco_id_addr_nand``
     - NAND2
     - ``eco_id_addr_high``, high when ``addr_q[2]`` or ``addr_q[3]`` is set
   * - ``eco_id_window_nor``
     - NOR2
     - ``eco_id_window``, high in the access cycle with ``addr_q[3:2]`` zero
   * - ``eco_id_skip_nand``
     - NAND2
     - ``eco_id_skip``, low in the access cycle of an ``ID`` read
   * - ``eco_id_bit0_xnor``
     - XNOR2
     - ``eco_id_bit0``, the new D of ``csr_rdata[0]``
   * - ``eco_id_bit1_xnor``
     - XNOR2
     - ``eco_id_bit1``, the new D of ``csr_rdata[1]``

The change takes five cells: two NAND2, one NOR2 and two XNOR2. Bit 25 was chosen among the bits that
only ``ID`` and the counters can set (18, 20, 22, 25, 28 and 30) because its D net has the most setup
slack in the 1.1 GHz grade's routed layout.

Change file
-----------

The change file has the syntax of ID revision 2, with a kind of the spare mix in place of a master.
Every input pin of the kind's master must be given.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Statement
     - Effect
   * - ``cell NAME KIND PIN=NET ...``
     - Takes a spare of that kind with its pins on the given nets (TIE is not a kind to use)
   * - ``cell NAME DFF clock=CLOCK D=NET QN=NET``
     - Takes a spare flop on ``clk_core``, ``clk_hif`` or ``clk_ring``, whose CLK, SI and SE stay as
       they are
   * - ``connect INSTANCE/PIN NET``
     - Moves a pin onto one of the change's nets

A metal-only change cannot take a cell out, so there is no ``remove``.

Proof before mapping
--------------------

``flow/eco_function.tcl`` also reads a change in spare kinds and adds a new cell of each kind's
master (a DFF beside the register that its D names, on that register's clock leaf), so the change can
be applied as a functional ECO to a copy of a routed layout before it is mapped onto spares. ``make eco-premap GRADE=g1100 ECO=id_revision_metal`` applies it to a copy of
the 1.1 GHz grade's routed layout and proves the ECO's netlist equal to the patched RTL. The bench case
``+test=ring +seed=8``, at the grade's bench period with the patched bench, must fail on the released
RTL and pass on the changed one (``make eco-bench``).

``make eco-function ECO=id_revision_metal`` then maps the change onto the spares of a grade's base and
routes it with every other net held. The wires to the spares are longer than those to the new cells
of the proof, so the mapped layout is timed again. The figures of both are in ``runs/eco_metal.rst``.
