Spare flop in the proof before mapping
======================================

The proof before mapping applies a metal-only change as a functional ECO to a copy of a routed layout
(``flow/eco_function.tcl``) and proves the ECO's netlist equal to the patched RTL. It now takes the
spare flop of the change file as well::

  cell NAME DFF clock=CLOCK D=INSTANCE/PIN QN=NET

The flop is a new cell of the spare flop's master (``SDFHx1_ASAP7_75t_R``, QN output only) placed
beside the register that its D names. Its CLK pin goes on the clock net of that register's own CLK
pin, and SI and SE are tied low by a tie cell of its own, as a spare's are. The register must be one of
the named clock in the functional mode, so a flop on ``clk_hif`` beside a ``clk_core`` register stops
the stage before any edit. The register's clock leaf is routed again with the new sink, which a
mapped spare flop, already on a leaf, does not need.

All runs below were made on the 1.1 GHz grade's released layout (``13_eco_timing.odb`` and final DEF of
release 1.3, copied out of the build folder and given by ``ECO_START_ODB``, ``ECO_START_DEF`` and
``ECO_START_SPARES``), with the scripts of commit e6caab2 and four threads for every stage.

Rehearsal before mapping
------------------------

``make GRADE=g1100 eco-rehearsal-premap`` added the rehearsal change
(``tests/cases/eco_spares/rehearsal_flop.txt``) as new cells and proved the netlist equal to the
project's RTL with the hints of the grade's own synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Cell
     - Master
     - Place (um)
   * - ``eco_rehearsal_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - (58.482, 222.750), beside ``u_csr.access_q``
   * - ``eco_rehearsal_flop_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - (59.724, 220.860)
   * - ``eco_rehearsal_nand``
     - ``NAND2x1_ASAP7_75t_R``
     - (61.776, 215.460)

Six nets were routed again: the three new nets, the QN nets of ``access_q`` and ``write_q``, and the
clock leaf ``clknet_leaf_132__022942_``. The stage's extraction gave a worst setup slack of +58.7 ps
and a worst hold slack of +12.6 ps over the four scenes, the base's own worst paths. The proof ended::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...

in 38 s. The rehearsal is now proved equal before mapping as well as after it.

How the proof pairs a new flop with a register
----------------------------------------------

The ECO's equivalence job (``eco_equivalence`` of ``tools/equivalence.mk``) runs in mode ``replace``
with free registers. It compares 1,809 points at the outputs and the macro pins, not register by
register, and it must find by itself how the registers of the two designs relate. The stages of the RTL's synthesis
guide that search as hints, and they carry each register under its RTL name, because synthesis keeps
the registers and their names (``tools/synth.tcl``). Nothing in the hints is believed, so a wrong name
can make the proof fail or run out of time, never pass.

Each case of ``tests/cases/eco_function/pairing.tsv`` is applied by ``make GRADE=g1100
eco-pairing-case PAIRING_CASE=NAME`` to its own copy of the layout and proved against the RTL with the
case's patch, with the hints of that RTL's synthesis. ``tests/cases/eco_function/request_late.patch``
adds a register ``u_csr.req_late_q`` that delays the synchronized ring request by one cycle before the
register block reads it. The changes that match it register the QN net of
``u_csr.u_sync_req.stage2_q`` in a new flop and move the two readers of that net onto the flop's output
through an inverter.

.. list-table::
   :header-rows: 1
   :widths: 24 36 22 18

   * - Case
     - Flop of the change
     - Verdict
     - Time (s)
   * - ``flop_unread``
     - ``access_q`` in ``eco_access_late_flop``, read by nothing; no patch
     - EQUIVALENT (exit 0)
     - 35
   * - ``request_late_rtl_name``
     - named ``u_csr.req_late_q``
     - EQUIVALENT (exit 0)
     - 42
   * - ``request_late_eco_name``
     - named ``eco_request_late_flop``
     - INCONCLUSIVE (exit 2)
     - 990
   * - ``request_late_renamed``
     - named ``eco_request_late_flop``, renamed ``u_csr.req_late_q`` in the job's copy
       (``request_late_names.tsv``)
     - EQUIVALENT (exit 0)
     - 33
   * - ``request_late_wrong_term``
     - named ``u_csr.req_late_q``, but D on the first synchronizer stage
     - NOT-EQUIVALENT (exit 1)
     - 294

With the change's own name the checker reported ``registers without partner (none found): golden
_40308_[0], candidate eco_request_late_flop`` and ``no relation between the registers was found``.
The same netlist with the flop named as the RTL register was proved in 42 s. The wrong term, named as
the RTL register, was refuted with a difference at ``ring_out_data[32]`` after 88 frames.

The pairing rule follows from these cases. A flop of the change that stands for a register of the
patched RTL is paired with it by name, through the hints, and must bear the register's hierarchical
RTL name (``u_csr.req_late_q``; the suffix that synthesis adds, ``$_DFF_P_``, is not needed). A flop
that no port reads needs no partner. The hints must come from a synthesis of the patched RTL, since
the released synthesis has no such register.

A mapped spare keeps its own name (``spare_NNN_dff_K``), and renaming it would change the netlist
that sign-off's frozen check compares with the base. The ECO's folder therefore lists each such flop
in ``flop_names.tsv`` (``flop_names_LEVEL.tsv`` first), a cell of the change file and its register
a line, and the equivalence job renames the flop in its own copy of the netlist
(``scripts/rename_instances.py``). After mapping, the spare that took the cell is read from the
mapping's report. The renaming changes no connection, so the proof stays a proof of the netlist as it
is. In case ``request_late_renamed`` the netlist of ``request_late_eco_name``, whose proof had ended
undecided, was proved equal in 33 s once its flop was renamed so.

Sign-off's equiv and rtl checks are a different checker, which compares register by register and
handles renamed registers by its own account. Neither was run on a changed flop here.

Bad inputs
----------

``make GRADE=g1100 test-eco-function-stops`` applies each change of
``tests/cases/eco_function/stops.tsv`` and passes only if the stage stops with its message before any
edit. It passed on the four changes: a flop on ``clk_hif`` beside a ``clk_core`` register, a flop
without ``clock=``, a flop whose D is a new net and a flop with its SI given.
``make test-rename-instances`` passes only if the renaming refuses a cell that took no spare and a
name that the netlist already has.

Open points
-----------

- ``make GRADE=g1100 test-eco-pairing`` runs every case and checks its verdict against the table. It
  was run once, before two change files were corrected (each gave its flop the name of its output
  net), and reported those two cases as not proved. The cases were then run one by one, and the whole
  test was not run again.
- The cells that the request-late changes reconnect (``_064977_``, ``_073773_``) are named in the 1.1
  GHz grade's layout alone, so those cases run on that grade only.
- No case was run on a mapped spare flop. The renaming under a spare's name was tested on a small
  netlist only.
- The premap routes the register's clock leaf again, so its clock timing is not the mapped spare's.
