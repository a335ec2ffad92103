Mutant survivors
================

The sign-off run at release (``release_probe``) caught 27 of the 30 mutants drawn over all modules and 19
of the 20 drawn in control logic. Mutants 8, 23 and 26 of the first draw and 109 of the second survived
every run of the testbench::

  8,all,survived,,"rtl/rtx_retx_sched.sv:270: u_cpl_fifo.u_link_core.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_retx_sched.st_rd_req"
  23,all,survived,,"rtl/rtx_link_reset_core.sv:91: '(state_q == LINK_RUN) || (state_q == LINK_SETTLE)' stuck at 0, in the logic of u_ingress.u_link_core.hif_reset_seen"
  26,all,survived,,rtl/rtx_clock_gate.sv:8: u_ack_table.g_gate[8].u_gate.enable stuck at 1 at pin ENA of u_ack_table.g_gate[8].u_gate.u_icg
  109,control,survived,,"rtl/rtx_link_reset_core.sv:71: bit 1 of 'settle_q + 2'd1' inverted in 'settle_q <= 2'd0;', in the logic of u_ingress.u_link_core.settle_q (Yosys's $mux, pin A, bit 1 of 2)"

The net named in mutant 8 is the core reset, which the retransmit scheduler shares with the completion
FIFO's link. Mutants 23 and 109 are in the ingress FIFO's instance of the core-side link only, so their
patches give that instance a parameter and leave the completion FIFO's link as it is.

Testbench
---------

No directed case was written. Each mutant differs from the RTL only in cycles that no allowed input
reaches at a port, as the testbench description explains under Mutants: the second cycle of a core reset
(8), a report that the synchronized reset level always precedes (23), reloads of unchanged values (26),
and two cycles in which ``available_q`` is still 0 (109). For 109, a record offered as early as the host
side allows after a reset passes two synchronizer flops, four settle cycles and three port and count
registers on ``clk_hif`` (11.25 ns) and four flops on ``clk_core``, so it reaches ``available_q`` about 15
``clk_core`` cycles after the core side enters ``LINK_SETTLE``. The mutant differs only in the third and
fourth of those cycles.

The mutant build of ``release_probe`` was run with seeds 21, 22 and 23 for each of the ten tests, from a
random start (run ``mutant_seed_sweep``). Every run passed on mutants 8, 23, 26 and 109. Mutant 0 of the
same draw failed ``+test=workload`` on all three seeds (``nack_full_rate``), which shows that the build
applies its mutant.

Equivalence check
-----------------

``make equivalence-mutant MUTANT=N`` compares the RTL with the RTL patched by
``tests/cases/mutants/N.patch`` and synthesized as the block is. Both start with the three resets low and
``scan_mode`` at 0 for 40 ticks, and ``scan_en`` is held at 0. All other inputs are free after that
reset, so the check covers resets shorter than the interface allows. The macros are compared at their
pins. Each run used 4 threads and a budget of 1,800 s. Runs ``mutant_eq_8`` to ``mutant_eq_109``
overlapped on the shared machine.

=============================  ====================================================  ===========  =======
Run                            Compared                                              Outcome      Time
=============================  ====================================================  ===========  =======
mutant_eq_identity             RTL with its own synthesized netlist                  equal        17 s
test_equivalence_mutant        flit_valid set by the core reset (bad case)           different    125 s
mutant_eq_8                    mutant 8, block                                       different    99 s
mutant_eq_8_banks              mutant 8, block, store banks by their models          undecided    1,606 s
mutant_eq_8_banks_hints        the same, synthesized together, with hints            undecided    1,654 s
mutant_eq_23                   mutant 23, block                                      undecided    1,479 s
mutant_eq_26                   mutant 26, block                                      undecided    1,457 s
mutant_unit_26                 mutant 26, ``rtx_ack_table`` alone (160 entries)      undecided    441 s
mutant_unit_26_enables         the same, clock gates read as enables                 undecided    649 s
mutant_eq_109                  mutant 109, block                                     undecided    1,479 s
mutant_unit_109                mutant 109, ``rtx_ingress_fifo`` alone                undecided    418 s
mutant_unit_109_long           the same, budget 2,400 s                              undecided    858 s
=============================  ====================================================  ===========  =======

Mutant 8 differs at a macro pin, not at a port. The check found ``ce_in`` of
``u_store.u_bank0_lo.u_mem`` different and named the data input of ``u_retx_sched.st_rd_req`` as the
change that explains it, which is the extra read in the second cycle of a core reset. In
``mutant_eq_8_banks`` the four ``fakeram_256x128`` banks of the store were given by their simulation
models, so that only ports and the other macros' pins are compared. The models were synthesized alone,
so the synthesis stages no longer matched the netlist and could not guide the check. In
``mutant_eq_8_banks_hints`` the mutant and the bank models were synthesized together, with the memory
limit of synthesis raised to hold the banks as registers (527,976 cells, 145,996 of them registers), and
the check ended undecided as well.

Every undecided run ended with no relation found between the registers of the two designs, most of
them when the search had used up its share of the budget. ``mutant_unit_109_long`` stopped after 858 s
of its 2,400 s, so a larger budget does not help there. The points left open were the data inputs of
``u_ingress.u_link_core.hif_reset_seen`` (23), of ``u_ingress.u_link_core.settle_q[1]`` (109) and, in
the ack table alone, of ``pend_q`` in entries 128 to 143 (26). Each run had found the change and could
not show it harmless, and the unit runs found no input sequence under which the two designs part.

The runs with bank models and the unit runs were made by hand with the job of the make target. A unit
run takes the unit's own clocks and synchronized resets, 2 or 4 threads and budgets of 600 s, 900 s
(``mutant_unit_26_enables``) and 2,400 s (``mutant_unit_109_long``). Inputs at a unit's edge are free,
which asks more than the block does. That suffices for 26 and 109, whose reasons need nothing outside
the unit, but not for 23, whose reason rests on the OR in the top, or for 8, whose reason rests on the
ingress clearing ``beat_valid``.

Result
------

None of the four survivors is shown either way. No bench case can reach them under the interface, and
the equivalence check cannot decide them. They remain weaknesses, and the mutant score is unchanged at
27 of 30 and 19 of 20 (``release_probe``).

Slot allocator pair free
------------------------

The mutant check of sign-off, as CI runs it on the base, reports survivor 2 of the all draw::

  rtl/rtx_slot_alloc.sv:191: bit 0 of a constant inverted in 'free_next_slot == SLOT_BITS'(s)', in the logic of u_store.u_alloc

The constant is the slot index of the clear mask for a pair's second slot. Freeing the pair at slot k then
clears slot k again when k is even and slot k + 2 when k is odd, and slot k + 1 stays in use in both
cases. The testbench misses it. The derivative's bench catches the same mutant in its whole-store sweep,
but no check of the base did. ``tests/cases/mutants/slot_alloc_pair_free.patch`` holds the mutant in the
form that ``make equivalence-mutant`` reads.

The allocator's unit test (``tests/unit/fwd/tb_slot_alloc.sv``, run by ``tests/unit/fwd/run.sh`` and so
by ``make unit``) drives ``rtx_slot_alloc`` alone at 512 slots and checks it at its ports only. It fills
the store, taking a pair whenever one is offered, and frees every pair while the singles stay held. It
then takes singles until nothing is offered, frees every slot and fills the store again. Each grant is
checked against the slots the bench holds, and each fill and refill must return exactly the slots that
were free. ``make test-unit-mutants`` applies the patch to a copy of ``rtl/`` and must see the unit test
fail with a slot granted while held and a short refill. It builds and runs in about 25 s.

===============================  ==========================================================  =========
Run                              Result                                                      Outcome
===============================  ==========================================================  =========
``tests/unit/fwd/run.sh``        512 slots in 263 grants, 235 pairs freed from an even slot  pass
                                 and 14 from an odd one, 498 slots refilled, 512 again
``make test-unit-mutants``       slots 15 and 47 granted while held, 251 of 498 slots        fail
                                 refilled, 263 held after the refill, 263 of 512 on the
                                 second fill, and 13 failures of the allocator's assertion
                                 on freeing a slot not in use
===============================  ==========================================================  =========

The target was also seen to fail on a patch that only adds parentheses to the same line, because the
unit test then passes. The sign-off mutant check still runs the testbench alone, so its score is
unchanged by this test. ``make equivalence-mutant MUTANT=slot_alloc_pair_free`` was not run.

The odd alignment is reached only through the allocator's own pick order, which gives 14 pairs of 249.
The bench fails if either alignment is missing, but it does not steer the picks. A slot granted while held
is seen only when slot k + 2 is still held as a single, as it was for slots 15 and 47. Frees in the cycle
of a grant and the ``hold`` input are not exercised.

Packer pairing level, 1.1 GHz grade
-----------------------------------

The parameterized RTL moved sign-off's draw. At release 1.3's commit a4b97a1, the whole sign-off of the
1.1 GHz grade with ``--release`` failed its mutant check with 25 of 30 caught (83.3%, against at least
85%), because mutant 0 of the all draw survived beside 2, 8, 23 and 26::

  0,all,survived,,"rtl/rtx_packer.sv:402: bit 0 of 'level + {3'd0, close} + {3'd0, zero}' stuck at 0 in 'sum - 4'd1', in the logic of u_packer.level_early (Yosys's $sub, pin A, bit 0 of 4)"

The 1.0 GHz grade's sign-off at the same commit caught it with ``test=workload,seed=1``. The mutant
takes one off an odd pairing sum twice, so the packer reckons its level one lower than it is after some
empty slots and packs less well. ``tests/cases/mutants/packer_pair_sum.patch`` holds it by hand. The
locked testbench was built with the patched RTL and run from the project's root (run
``g1100_mutant_0_periods``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Runs of the patched RTL
     - Outcome
   * - ``+test=workload``, seeds 1 to 5, ``+period_ns=0.908``
     - pass
   * - the other eight tests, seeds 11 and 12, at 0.908 ns
     - pass (16 runs)
   * - ``+test=workload +seed=1`` at 0.93 and 0.95 ns
     - fail, ``nack_full_rate``: ``rec_ready`` low in 6 and 44 of 1,600 cycles
   * - ``+test=workload +seed=1`` at 0.97 ns
     - fail, ``workload``: ``rec_ready`` low in 5 of 1,600 cycles
   * - ``+test=workload``, seeds 1, 2, 3 and 11, at 1.0 ns
     - fail, ``workload``: ``rec_ready`` low in 77 of 1,600 cycles
   * - the other eight tests, seed 1, at 1.0 ns
     - pass

One further run of ``mixed`` was started outside the project's root, found no directed vectors and is
not counted. The mutant costs packing efficiency only, and at 0.908 ns the packer has about a tenth of its
cycles to spare at the host's full rate, which hides the loss. The grade's RTL is the 1.0 GHz grade's and
must hold the full rate at 1.0 ns too, so the grade's design description gains the run
``+test=workload +seed=1 +period_ns=1.0`` after its own ten (``BENCH_EXTRA_RUNS`` in
``flow/grades/g1100.mk``, written by ``scripts/grade_design.py``, commit c89c878). Neither the design nor
the draw changed.

Sign-off's bench and mutant checks of the grade at c89c878 (run ``g1100_mutants``, ``--only
bench,mutants``) passed 17 of 17 bench items and caught 26 of 30 (86.7%) and 20 of 20 of the control
draw. Mutant 0 is caught by ``test=workload,seed=1,period_ns=1.0``; survivors 2, 8, 23 and 26 stay as
described above. The bench figures of the grade (ingress rate 204.8 Gb/s, 13,420 cycles, latency at
most 14.473 ns) did not change, since sign-off takes them from the runs at the grade's period.

Read admission revision 3
-------------------------

The release run of 1.4 at 7109e4c (``runs/release_1_4.rst``) caught 25 of the 30 mutants of the all
draw in each revision (83.3%, bar 85%), and all of the control draw. The draw comes from the patched RTL,
so its numbers differ from the released levels' draw above. Sign-off proved mutant 25 (in
``rtx_read_recount``) equivalent and set aside three mutants of the macro wrappers' scan gating.

===========  ===============================================================  ==========================
Survivor     Change                                                           Revisions
===========  ===============================================================  ==========================
0            the released pairing level's odd sum one lower (``rtx_packer``)  all three
2            the clear of slot 202 compares a pair's second slot with 203     ``-r3``, ``-g1100-r3``
8            ``st_rd_req`` without its core reset                             all three
23           ``hif_reset_seen`` of the ingress link never set                 all three
27           the enable of clock gate 8 of the ack table held at 1            all three
29           ``ack_sel`` of ack-table entry 195 held at 1 in ``ack_left``     ``_lr-r3``
===========  ===============================================================  ==========================

Survivors 8, 23 and 27 are the released levels' 8, 23 and 26 above, and the reasons given there stand.
The derivative's bench catches survivor 2 of its own draw with its store case.

Survivor 2 changes one comparator of the clear mask, the one for slot 202 (its constant, 0xCA, becomes
0xCB in sign-off's mutated netlist). Freeing the pair at slots 201 and 202 then leaves slot 202 in use;
freeing the pair at 202 and 203 clears 202 through its first slot as before. The allocator takes the
lowest free slot of the lowest open group, and a pair never spans a group of 16, so a pair starts at
an odd slot only where a single record went before it in that group.

Better tests in the bench patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivor 29 (derivative, commit 816960f). ``+test=window`` gains ``renack_full_window``. In a full
  window two packets are acknowledged in full and then NACKed with an empty mask while the tail holds
  the window. Neither NACK clears or marks anything, so ``ACK_DROPPED`` must rise by exactly 2 while every
  other entry holds records. With the mutant, the NACKs are taken as marking entry 195's packet and are
  not counted. Sign-off's mutant check of the release run at 63166b2 caught 29 with
  ``test=window,seed=9``, and the derivative reached 26 of 30 (86.7%).
* Survivor 2 (grades), first attempt (commit 816960f). The base's ``+test=store`` gained the derivative's
  store checks, brought to the base's 512 slots: ``store_capacity`` counts the beats taken with every ack
  held before the other store cases, ``store_pair_sweep`` sweeps two-beat pairs of both alignments
  through the store at the full round trip after them, and ``store_free_count`` counts again and must
  find the same number. It fails on the change made in every slot, but sign-off's mutant check at
  63166b2 still left survivor 2 alive, since the sweep never freed a pair at slots 201 and 202.
* Survivor 2 (grades), second attempt (commit ed19df9). The base's store run ends with
  ``store_pair_alignment``: the empty store is filled twice with every ack held, from records six cycles
  apart so that the lowest free slot is taken, first with two-beat records alone (slots 2i and 2i + 1 of
  every group), then with one one-beat record, seven two-beat records and one one-beat record in turn
  (slots 2i + 1 and 2i + 2). Every pair is freed, and a free count follows each fill. The count follows
  each fill, not only the last, because the change in an odd slot s leaves s in use at the even
  alignment and clears it again at the odd one. The task lies in the base's bench top, so the
  derivative's bench files are those of 63166b2.

``make eco-mutants`` (``mk/eco.mk``) applies each mutant listed in ``eco/admission_r3/mutants.txt`` (the
grades) or ``mutants_lr.txt`` (the derivative) to a copy of the changed RTL. It builds sign-off's bench
from the patched sources, without the monitor of ``make eco-bench``, and the listed run must fail with an
error of the bench's own. ``tests/cases/mutants/slot_alloc_pair_free_202.patch`` holds survivor 2 as
sign-off makes it, ``slot_alloc_pair_free.patch`` the same change in every slot, and
``ack_left_entry_195.patch`` survivor 29. Run ``r3_mutant_tests``, in the working copy:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Outcome
   * - ``make eco-mutants ECO=admission_r3`` at 816960f (``+test=store +seed=9``, the change in every slot)
     - fails as it must, at 6,551.5 ns: packet 118 carries a record that differs from the one sent, since
       the pair's second slot was reused while held. The allocator's assertion of a free of a slot not
       in use follows
   * - ``make GRADE=g1100 eco-mutants ECO=admission_r3`` at 816960f (the same at 0.908 ns)
     - fails as it must, at 6,450.9 ns, with the same error as at 1.0 ns
   * - ``make LEVEL=lr eco-mutants ECO=admission_r3`` at 816960f (``+test=window +seed=9`` with
       survivor 29)
     - fails as it must: ``renack_full_window: ACK_DROPPED rose by 0, expected 2 of the 2 NACKs``, then
       the counter check at the end of the run
   * - ``make eco-mutants ECO=admission_r3 ECO_MUTANTS=tests/cases/eco_mutants/comment_only.txt``, a
       mutant that only adds a comment (bad input)
     - the target fails, as it must: ``FAIL bench +test=window +seed=6 passed with
       tests/cases/eco_mutants/comment_only.patch``
   * - The bench of ed19df9 built from the patched sources, with the change in one slot s chosen at run
       time and the allocator's own assertions left out, as in sign-off's mutated netlist;
       ``+test=store +seed=9`` for s = 1, 2, 14, 15, 17, 100, 201, 202, 255, 257, 300, 509, 510, 511
     - all 14 fail on a free count. At 1.0 ns, s = 202 fails only after the odd alignment
       (``store_free_count 1: 571 beats held after the pairs, 572 before them``); 201, 509 and 511 fail
       after the even one; the others fail at the first count after the sweep. With no change the run
       passes. At 0.908 ns (``make GRADE=g1100 eco-mutants`` in the release clone) s = 202 already fails
       at the first count after the sweep
   * - Every run of each revision's list (11 of ``borkum_rtx-r3``, 12 of ``borkum_rtx-g1100-r3``, 12 of
       ``borkum_rtx_lr-r3``) on the changed RTL, with the bench of 816960f; the store run again with the
       bench of ed19df9, at 1.0 and 0.908 ns
     - all pass, with 572 beats taken at every count of the base's store run and 1,084 in the
       derivative's

The slot of s = 202 is the one of sign-off's mutant, and the fill reaches it only through the allocator's
pick order, which the bench does not observe. Sign-off's mutant check of ``borkum_rtx-r3`` at ed19df9
caught survivor 2 with ``test=store,seed=9`` and 26 of 30 in all (86.7%, ``runs/release_1_4.rst``).

Survivors without a better test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivor 0. The released flit-room count stays in the revision beside the second count, and the
  ingress reads on ``fresh_ready`` or ``fresh_more``. The mutant makes the released count's pairing sum
  one lower, which only makes ``fresh_ready`` stricter. By reasoning, the second count admits every read
  that the released count admits, so the OR hides the mutant at every port. This was not proved. A test
  would have to observe ``fresh_ready`` alone, which sign-off's bench cannot do from the ports. The design
  is not changed to remove the mutant, so it stays a listed weakness.
* Survivor 27 changes when the ack table's group 8 registers are clocked, not what they hold. It reloads
  the values that they already have, so it costs power and no function (as the released levels' 26).
* Survivors 8 and 23 remain as described for the released levels.

Release 1.5
-----------

Sign-off's draw on the RTL of release 1.5 (ID revision 4, the read admission in the RTL, the mended slot
allocator) left survivors 0, 8, 23 and 27 of the draw of all mutants in ``borkum_rtx`` at 7feccde and in
``borkum_rtx_lr``, 26 of 30 caught in each (86.7%), and 109 of the control draw in the 1.0 GHz grade
(19 of 20; the derivative caught 20 of 20). The 1.1 GHz grade's draw at 0.908 ns also left survivor 31,
25 of 30 (83.3%, under the bar of 85%): ``rtx_slot_alloc.sv:78``, ``!in_use_q[16 * g + i]`` stuck at 1
in the pair search, which the mutated netlist places at slot 304 (group 19, index 0). A pair can then be
handed out over slot 304 while it holds a record. At 1.0 ns the loss run catches it; at 0.908 ns no run
did, because no replayed record sat in slot 304 when the pair came.

The store run now makes that case directly (``store_isolated_pairs``, in ``tb/bench.patch``): from an
empty store, one-beat records taking the lowest free slot fill 30 slot groups, every other record is
acknowledged, four two-beat records follow, and a NACK of every packet of the fill replays the records
still held, once with the odd and once with the even records acknowledged. With the mutant in the RTL
and the allocator's assertions of the in-use vector left out, as in sign-off's netlist
(``tests/cases/mutants/slot_alloc_pair_any_304.patch``), the run fails at 0.908 and at 1.0 ns
(``packet 953 record 3 (tag 1190b) differs from the record sent``); without it, it passes. ``make
bench-mutants`` holds the mutant to that run. The every-slot variant of survivor 2 stopped on the
allocator's own assertion before the bench's check, so its list entry now leaves the assertions out
too (``slot_alloc_pair_free_every.patch``), and the bench fails it with a replayed record that differs.
