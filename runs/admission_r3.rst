Read admission revision 3
=========================

Revision 3 of each released level (``borkum_rtx-r3``, ``borkum_rtx-g1100-r3`` and ``borkum_rtx_lr-r3``)
admits a read on a second count of the flit room, ``rtx_read_recount``, registered in ``fresh_more``
beside ``fresh_ready``. The count walks the read slots of cycles c-3 to c as the released one does, but
knows when the packet is closed: before the first record if no packet is open or an idle close ends it
in cycle c, and after a pair whose empty slot meets an idle close of 0. An empty slot of a closed packet
drains a flit, and a pair's close is counted once. Its entries term counts only the reads that may open a
packet (``open_q``), since a read right after a one-beat record that cannot close joins its packet. ID
reads 0x52545803 in the grades and 0x52545883 in the derivative. The RTL, bench and specification patches
are in ``eco/admission_r3``; the specification's Read admission section of the patched copy gives the
rule and the rates of the short-packet mixes.

The figures below come from the commits named with them. Bench runs were built by Verilator 5.046; the
bench builds of the search were made with ``-O0``, which gave the same figures as the standard build on
the released RTL's four base cases.

Unit tests
----------

``make test-admission`` runs ``tests/unit/admission/flit_room.c`` on each rule. It enumerates the four
slots of cycles c-3 to c (empty, a second beat, one-beat records of 2 to 8 granules, two-beat records of 9
to 16), each record's may-close flag, ``waiting_q``, the open packet's record count, fill and age, the
idle age, and the four delayed idle-close settings, and takes the records of those slots in cycles c to
c+3 as the packer does. A rule fails if its bound is below the true ``waiting_q`` at the new record's take,
or if it admits a read whose record, of any length, would not fit there. States whose earlier takes do not
fit, or where a record closes its packet without its may-close flag, cannot follow from a sound rule and
are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Rule
     - Settings, idle ages
     - States checked
     - Verdict
   * - released
     - 0 to 5, 0 to 5
     - 74,651,853,672
     - PASS (2,643 s on 4 threads, the test as of commit 4138640)
   * - revision 3
     - 0 to 5, 0 to 5
     - 74,651,853,672
     - PASS (4,194 s on 5 threads)
   * - revision 3
     - 0, 1, 5; 0, 1 (CI)
     - 1,567,034,496
     - PASS
   * - one flit less
     - 0, 1, 5; 0, 1
     - 1,567,034,496
     - FAIL, an admitted read does not fit at its take
   * - drains after a pair without an idle close of 0
     - 0, 1, 5; 0, 1
     - 1,567,034,496
     - FAIL, bound below the true count

``make test-admission-recount`` writes the test's rule for every one of the 524,288 inputs of
``rtx_read_recount`` and simulates the RTL module on them: they are equal, and a table with one verdict
turned fails. The test covers the flit-room count, not the second count's entries term, which the bench
runs cover.

Bench
-----

The bench patch adds ``+test=three_beat_packets`` (32-byte and 64-byte records in turn) and
``+test=two_beat_packets`` (64-byte records) to the base bench, and the derivative's ``short_packets`` run
measures both mixes. Each mix writes ``IDLE_CLOSE`` 0, offers a backlog, and measures the ingress rate over
8,000 ``clk_hif`` cycles. It counts every read slot held by the flit room, where the released entries term
allowed the read, while ``waiting_q`` at the would-be take plus the new record's close was at most 1, and
fails on any. The derivative's two-beat case also fails unless the entries term held slots.

The cases were run on the released RTL and on the RTL patch of commit ec30a73 (whose count was only
split at ``fresh_rd`` in 2822cfd's parent, the same function), with the bench patch of the same commit,
seed 1 in the base and seed 2 in the derivative. A held slot is an empty read slot with a record waiting
in the FIFO; "with room" counts the held slots that the flit room held while the flit queue had room.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 18 18

   * - Level and mix
     - Goal (Gb/s)
     - Released: Gb/s, held with room
     - Revision 3: Gb/s
     - Revision 3: held with room, held by entries
   * - 1.0 GHz, three beats
     - 182
     - 139.648, 3,637
     - 192.000
     - 0, 0
   * - 1.0 GHz, two beats
     - 121
     - 113.766, 4,444
     - 131.072
     - 0, 4,880
   * - 1.1 GHz (0.908 ns), three beats
     - 182.4
     - 153.779, 4,005
     - 198.400
     - 0, 3,282
   * - 1.1 GHz (0.908 ns), two beats
     - 121.6
     - 125.286, 4,895
     - 131.098
     - 0, 5,887
   * - Derivative, two beats
     - 100.4
     - 107.571, 0
     - 108.646
     - 0, 5,760
   * - Derivative, three beats
     - 150
     - 139.648, 3,637
     - 161.741
     - 0, 3,682

Every new run fails on the released RTL and passes on the patched one; the derivative's ``short_packets``
run fails on the released RTL in its three-beat case. Where the window binds, reads come in bursts of
about one round trip, and over the first bench patch's 1,600 cycles the derivative's two-beat case read
93.6 Gb/s although its entries turned over as fast as in the released RTL (1,215 ns from opening to
release, measured by a probe outside the project); the cases therefore measure over 8,000 cycles. The
rate is bounded by the window over the round trip alone, since the window with the block's latency is an
estimate (198.4 Gb/s at 0.908 ns passes 192.0 Gb/s by 3.3%).

Every run of both benches and of the 1.1 GHz grade's list passed on the patched RTL (41 runs), and the
port-to-port latency check passed in all 41 (``make latency-bench`` on a copy).


Attempts
--------

The plan's vehicle is a metal-only ECO on the spares of each released base. Three forms were tried,
each at all three levels, before the revision took new cells.

1. **Metal-only, first count (commit 4138640).** The first form of the second count recounted only the
   admissions after two empty slots. Its cone took 67 gates of the spare mix (23 NAND2, 21 NOR2, 11 INV,
   3 AOI22, 2 OAI22 in the 1.0 GHz grade) and one spare flop, joined to ``fresh_ready``'s load by a NAND2
   and an inverter. Placed as new cells beside their registers (the proof before mapping), the worst setup
   slack at SS was +86.6 ps at 1.0 GHz, +19.0 ps at 0.909 ns, under the mapping allowance of 19.4 ps, with
   the join on the read path (``u_ingress.head_two_q``) the worst, and -139.3 ps in the derivative. The
   bench showed that this count is not enough: at 1.0 ns the three-beat mix reached 192.0 Gb/s but 500
   held read slots had room in the flit queue, and at 0.908 ns and in the derivative the mix fell to 95.6
   and 77.3 Gb/s, because a full window held the second record of a pair, the idle close of 0 ended its
   packet, and the pair took two entries.
2. **Metal-only, full count.** The count that knows the closed packet removes every held slot with room,
   but its cone, synthesized onto the spare mix alone, takes about 174 gates (56 NAND2, 54 NOR2, 28 INV,
   15 OAI22, 11 AOI22, 10 XOR2 and XNOR2), against 30 of each kind within 45 um of the packer's admission
   registers. It does not fit the spares at any level.
3. **Functional ECO (commits c6a6700 to 2822cfd).** The cone of the full count and its entries term is
   synthesized at SS onto the synthesis libraries (``more_cone.sv``, ``make eco-changes``) and added as new
   cells beside the registers it reads, with four new flops and an AND2 in front of ``fresh_ready``'s load
   in the ingress FIFO. Both counts are made for either value of ``fresh_rd``, which settles late behind
   the core reset's tree. Placed at the middle of the cells they connect, the cells of the derivative lie
   far apart and its worst path missed by 194.4 ps, so the new cells are sized on the placed layout with
   every released cell and net held. Pins and outline are those of the base; its base layers change.


Layout
------

``make eco-function ECO=admission_r3`` (with ``GRADE=g1100`` or ``LEVEL=lr``) applied each level's change
file to a copy of its released routed layout (release 1.2's final DEF for the grades, release 1.3's for
the derivative) at commit ba608ed, on eight threads. The change files are written by ``make eco-changes``
from ``more_cone.sv`` and ``rtx_read_recount.sv`` of the patched copy, and ``make check-eco-changes``
finds them equal to what the cone gives. Figures are the ECO stage's own, from its extraction at SS and FF
in both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
     - Derivative
   * - Cells added (four flops with their ties)
     - 191
     - 191
     - 206
   * - Pins moved onto new nets
     - 2
     - 2
     - 2
   * - Nets routed again
     - 249
     - 249
     - 265
   * - Routing DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Worst setup slack at SS
     - +31.5 ps
     - +35.6 ps
     - +13.7 ps
   * - Worst hold slack at FF
     - +14.9 ps
     - +12.5 ps
     - +20.1 ps

The base's worst setup slacks were +118.8 ps, +58.7 ps and +80.8 ps, each from ``waiting_q`` into
``fresh_ready``. The change leaves that cone alone, but the read ``fresh_rd`` now passes the AND2 in front of
the ingress FIFO, and ``fresh_rd`` selects between the admission's branches, so in the 1.0 GHz grade the
worst path is again the one into ``fresh_ready``, now through ``fresh_rd``, at +31.5 ps. The sizing step
changed the masters of new cells only (no hold buffer, no released cell). The revisions' sign-off runs are
those of release 1.4 (``runs/release_1_4.rst``).

The equivalence job of ``tools/equivalence.mk`` ran on each revision's netlist against the patched RTL,
with the four new flops named after their RTL registers (``flop_names.tsv``). On all three levels it ended
undecided after its budget of 1,800 s (``INCONCLUSIVE (exit 2)``, "no relation between the registers was
found"), so the project's own proof of the revisions did not pass. Sign-off's ``equiv`` and ``rtl`` checks
judge each revision in its release run. As a cross-check outside that proof, ``more_cone.sv`` was bound into
the patched base bench and compared every ``clk_core`` cycle with the packer's ``admit_more`` and the next
``open_q``: no difference in 82,000 cycles of the runs ``short_packets``, ``workload``, ``mixed`` and ``loss``
(probe outside the project).


Weaknesses
----------

* Every level took a functional ECO, so the revisions' base layers differ from the released ones and the
  spares stay unused; a metal-only form of the full count does not fit the spares near the packer.
* The project's equivalence job did not decide any revision (see Layout). Sign-off's own checks and a
  simulation of the cone stand in.
* The four new flops are outside the scan chains, so scan does not reach them.
* The unit test checks the flit-room counts; the second count's entries term is checked by the bench
  runs alone. The bad rules were run on the reduced grid of CI only.
* The bench's monitor of held slots looks inside the design and runs only in ``make eco-bench``, not in
  sign-off's bench, which sees the rates alone.
* Where the window binds, the measured rate depends on how many bursts of about one round trip the
  8,000-cycle window holds.
* The sizing step runs the router's setup repair with every released cell and net under dont_touch; the
  router still reported that it could not repair all setup violations of its own margin.

