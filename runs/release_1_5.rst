Release 1.5
===========

Release 1.5 lays out ``borkum_rtx``, ``borkum_rtx-g1100`` and ``borkum_rtx_lr`` again from one RTL, in
runs ``release_1_5_g1000``, ``release_1_5_g1100`` and ``release_1_5_lr``. The RTL (commit 7feccde) holds
the read admission of revision 3 and ID revision 4, and mends four faults. Each level gave ``SIGNOFF
PASS`` in the working copy with the inputs of commit 72a69d7, with ``--record``, and again with
``--release`` from a clean clone of the release commit daa375f (section Release run), whose layouts,
GDS and sign-off figures are those of the working copy.

Faults and mends
----------------

Idle close
  ``IDLE_CLOSE`` lowered while a lone record's packet waited was never met: the idle count stops at 15
  and the packer closed on equality, so the packet stayed open until another record or a higher setting
  came. The packer and the read admission's second count now close on a count at or above the setting.
  The flit-room model (``tests/unit/admission/flit_room.c``) takes the same rule; both counts pass it at
  settings 0, 1, 2, 5 and idle ages 0, 1, 2, 6 (9,899,895,392 states each) and at the CI's settings.
  The new case ``idle_close_lowered`` of the mixed run lowers the setting from 15 to 0 to 4 at six delays
  after the write's request. With the equality 20 of its 30 trials found no packet end within 200 ns
  (``idle_close_lowered: no packet end within 200 ns of a lone record, IDLE_CLOSE lowered from 15 to 0``).

Completions in a host-interface reset
  A host-interface reset alone cleared both pointers of the completion FIFO, so completions pushed and
  not yet taken, and the one held in the port register, were lost. The clear now needs a core reset
  (``core_req`` on the core side, ``peer_reset`` of the link handshake on the hif side), and the core side
  sees the count of completions taken by the host, to which the read pointer falls back when the hif
  side stops. The new case ``hif_reset_completions`` of the resets run makes six host-interface resets at
  full rate with every packet acknowledged, with ``cpl_ready`` held low for 40 cycles before every other
  reset, and requires every record below ``NEXT_RSN`` to complete once. Before the mend 17 records never
  completed (``record tag 10eea RSN 409 never completed``).

Port rate at the 600 ns round trip
  A probe of the allocator over 16 us at a 600 ns round trip found about 500 of the 512 slots holding
  records (a slot is held about 628 to 630 ns from its take to its free) and the rest lost to the
  allocation: two single candidates stood idle under two-beat records and split the pairs of their
  groups, and a read waited for a candidate of each kind although ``alloc_two`` names the one it needs.
  No pair candidate existed in 3,546 to 4,025 of 16,000 cycles. The allocator now keeps one single
  candidate against two pairs, and ``alloc_ok`` waits only for the head record's kind. The bench's ack
  comes two cycles after its round trip (receiver and acker each add one), so the probe and the new
  workload cases set it 2 ns short to take each ack 600 ns after the edge that loads its packet's last
  flit.

Trunk rule of the derivative
  ``flow/clock_tree.tcl`` drew the rule ``clock_trunk`` on M5 and M6 and planned the tree with M5's
  resistance, while the derivative's trunks run on M6 and M7. Both now come from ``CLOCK_LAYERS``. The
  base's commands are the same: its placed database of release 1.4 gave the same final DEF and GDS
  (``9f6eff0a``, ``9d12be91``) through the changed stages. ``make check-clock-trunks`` fails release
  1.3's derivative (``FAIL clock_trunk width on M7 is 32, twice the default is 64``, 792 M7 wires of its
  trunk nets) and passes release 1.5's (64 on M6 and M7, 737 M7 wires under the rule).

Rates
-----

Ingress rate in Gb/s over 16 us after 4 us, records offered in every ``clk_hif`` cycle, credits returned 2 to
4 cycles after each flit, each packet acknowledged in full 600 ns after the edge that loads its last
flit, 1.0 GHz, seeds 1 to 8 (rate test of the probe, outside the bench; the rec_ready-low cycles in
parentheses).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Records
     - Release 1.4's allocator
     - Release 1.5's allocator
   * - 8, 32 and 64 bytes
     - 204.800 (0) in every seed
     - 204.800 (0) in every seed
   * - 8 to 64 bytes
     - 204.432 (23), 204.112 (43), 204.288 (32), 204.448 (22), 204.480 (20), 204.336 (29), 204.576 (14),
       204.352 (28)
     - 204.800 (0) in every seed
   * - 64 bytes, ack 1 ns later
     - 204.768 in every seed
     - 204.800 (0) in every seed
   * - 8 to 64 bytes, ack 2 ns later
     - 203.216 to 203.984
     - 204.800 (0) except seeds 2 (204.704, 6) and 8 (204.656, 9)

The derivative holds 204.800 Gb/s in all 64 runs at 1,200 ns with either allocator. The workload run of
the bench adds 64-byte records over 4,000 cycles and records of 8 to 64 bytes over 12,800 cycles, each
failing on any cycle with ``rec_ready`` low. With ``+seed=1`` release 1.4's allocator gave 204.134 Gb/s
(13 cycles) and 203.312 Gb/s (93 cycles), and release 1.5's 204.800 Gb/s in both.

Layouts and sign-off
--------------------

Each level was laid out by ``make`` (``GRADE=g1100``, ``LEVEL=lr``) from synthesis to GDS on 8 threads, in
3 to 5 minutes, and judged by ``make signoff SIGNOFF_FLAGS=--record``, which runs the hand-off views,
sign-off and the project's checks. Figures are sign-off's (``report.json``); those that involve the
macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``borkum_rtx``
     - ``borkum_rtx-g1100``
     - ``borkum_rtx_lr``
   * - Sign-off (commit of the inputs)
     - ``SIGNOFF PASS``, 28 passed (7feccde); again at 72a69d7: ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed (72a69d7)
     - ``SIGNOFF PASS``, 29 passed, faults 7 of 7 (72a69d7)
   * - Setup WNS at SS, func and shift
     - +127.8 ps, +698.5 ps
     - +108.4 ps, +703.1 ps
     - +74.0 ps, +688.4 ps
   * - Hold WNS at FF (estimate)
     - +15.6 ps
     - +13.5 ps
     - +12.1 ps
   * - Three-beat, two-beat packets
     - 192.0, 131.1 Gb/s
     - 198.4, 131.1 Gb/s
     - 161.7, 108.6 Gb/s
   * - Power at TT, IR drop VDD
     - 85.7 mW, 1.29%
     - 89.6 mW, 1.34%
     - 114.9 mW, 1.28%
   * - Cell area, synthesized and placed cells
     - 10,575 um2, 55,929, 65,752
     - 10,602 um2, 55,499, 65,440
     - 13,622 um2, 73,849, 86,908
   * - Mutants, all and control draws
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - Line and branch coverage
     - 98.5%, 98.2%
     - 98.5%, 98.2%
     - 98.5%, 98.4%

The 1.1 GHz grade's first layout failed sign-off's port-buffer check: setup repair in detailed placement
had taken the buffer behind ``ack_valid`` into an AND2. Detailed placement now gives such a port a
buffer of its own again, and the grade was laid out again from that stage; the other two levels have no
such port, and their placed databases came out unchanged. Its second sign-off then failed the mutant bar
with survivor 31, which the store run now catches (``runs/mutant_survivors.rst``), and the third passed.
The derivative's first layout computed its die 0.27 um taller from its synthesized area, which ``make
check-pins`` failed against release 1.3's pins, so it now keeps release 1.3's outline, macro places and
pins, and was laid out again from the floorplan. Its sign-off on the taller die had passed, with its
quiet-time fault patch mended to the RTL's new lines after one run that could not apply it.

Project checks
--------------

``make signoff`` runs, after sign-off, ``make targets test-targets``, ``make bench-mends bench-mutants
test-bench-mutants`` and ``make test-admission test-admission-recount``. Their outcomes, level by level:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - ``borkum_rtx`` (72a69d7)
     - ``borkum_rtx-g1100`` (72a69d7)
     - ``borkum_rtx_lr`` (72a69d7)
   * - ``make targets test-targets``
     - pass
     - pass
     - pass, ``check-pins`` with release 1.3's 802 pins
   * - ``make bench-mends``
     - 4 of 4 fail their runs
     - first call: the allocator's mend taken back passed the workload run at 0.908 ns, so the target failed; with that run at 1.0 ns (473826a), 4 of 4 fail their runs
     - 3 of 3 fail their runs
   * - ``make bench-mutants``
     - 3 of 3 fail their runs
     - 3 of 3 fail their runs
     - 1 of 1 fails its run
   * - ``make test-bench-mutants``
     - pass
     - pass
     - pass
   * - ``make test-admission test-admission-recount``
     - pass
     - pass
     - pass

``make bench-mends`` in the 1.0 GHz grade, each mend taken back:

* ``idle_close_equal.patch``, ``+test=mixed +seed=2``: ``idle_close_lowered: no packet end within 200 ns
  of a lone record, IDLE_CLOSE lowered from 15 to 0``
* ``cpl_fifo_clear.patch``, ``+test=resets +seed=7``: ``60 records still open 4000 ns after the host
  stopped``
* ``cpl_port_register.patch``, ``+test=resets +seed=7``: ``3 records still open 4000 ns after the host
  stopped``
* ``slot_alloc_two_singles.patch``, ``+test=workload +seed=1``: ``workload_rate_64: rec_ready low in 11 of
  4000 cycles``

The flit-room model of the read admission was also run with settings 0, 1, 2, 5 and idle ages 0, 1, 2, 6
on both counts (9,899,895,392 states for the second count, PASS), outside ``make``.

Release run
-----------

The clone is a clean clone of commit daa375f with the locked limits beside it, an empty home folder and
an empty build folder; ``git status`` showed no change. ``make check-release-lock`` passed (``pass files:
0 of 14 locked files are missing or changed``). Each level was then built from synthesis to GDS and judged
by one call, the 1.0 GHz grade and the derivative side by side from 03:13 UTC on 2026-12-26, and the
1.1 GHz grade from 04:43 UTC, once the 1.0 GHz grade's sign-off had ended, each on 7 cores::

  make FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff SIGNOFF_FLAGS=--release              93 min 41 s, exit 0
  make LEVEL=lr FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff SIGNOFF_FLAGS=--release     94 min 36 s, exit 0
  make GRADE=g1100 FLOW_THREADS=8 THREADS=7 SIGNOFF_CORES=7 signoff SIGNOFF_FLAGS=--release  99 min 45 s, exit 0

Each hand-off manifest reads ``19 files, commit daa375f5c33e, tree clean``. The last lines of sign-off::

  SIGNOFF PASS borkum_rtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS borkum_rtx-g1100: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS borkum_rtx_lr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each level's final DEF and GDS have the SHA-256 of the working copy's build at 72a69d7, and sign-off's
figures in ``report.json`` equal those of section Layouts and sign-off. The project checks of each call
(targets and their bad inputs, the mends taken back, the answered survivors, the flit-room and recount
tests) passed.

CI
--

``.ci/run`` ran on a clean clone of commit f77db8a with ``mk/ci.mk`` as committed after it, an empty home
folder and the build folder empty, from 02:52 to 03:04 UTC on 2026-12-26: 12 min 18 s, exit 0, with both
levels' early sign-off runs and their bench runs with coverage and mutants (``SIGNOFF PARTIAL``, 4 passed
each, lock not applicable in a clone without the locked limits beside it). Its first run on landing, at
f77db8a itself, failed in the early sign-off runs, which read the bench's design description before
anything had built it.

What remains
------------

* The allocator's margin at the 600 ns round trip is small (section Rates), and the rates are
  measured, not proved.
* The open items of the README stand as listed there.
