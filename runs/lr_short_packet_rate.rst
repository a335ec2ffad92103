Three-beat packets of borkum_rtx_lr
===================================

The derivative's run ``+test=short_packets`` (seed 1) sends 32-byte and 64-byte records in turn at the
full offered rate with ``IDLE_CLOSE`` = 0, which makes packets of three beats. It measures 139.52 Gb/s
with at most 221 of 256 entries live, below the window's bound of 158.6 Gb/s. The read admission of the
packer binds first. Its flit room holds the read of the next record for 5 of every 11 cycles, so two
packets of three beats leave every 11 cycles, which is 6 x 256 bit / 11 ns = 139.6 Gb/s. The RTL does
what the specification asks, and the base is held at the same rate. The specification's Window limit
now gives this limit, and no RTL or bench file is changed.

What was run
------------

The derivative's bench (its top, constants package and runs, with the other bench components) was built
from commit 9a55ae3 with Verilator 5.046 and ``-j 4``, in a copy outside the repository that adds
``$display`` probes on the ingress FIFO, the packer and the egress. The probes count, over the 1,600
``clk_hif`` cycles that the case measures, every read slot of the core and the admission term that held
each empty one, and print the admission state cycle by cycle in a chosen window. The run's own figures
are unchanged by the probes.

The base was measured with the same bench top, runs and components, with ``borkum_rtx`` as the device
under test and the base's constants in the package (160 entries, 512 slots, a 600 ns round trip,
``QUIET_CYCLES`` 1,024, 18 scan chains and the base's ``ID``). Only ``+test=short_packets`` with seed 1
was run at each level. No other seed or run was tried, and the probes were not added to the project's
bench.

Cause
-----

Behind a backlog the read controller reads a 32-byte record, a 64-byte record and its second beat, and
then the next pair, so two packets are read in 6 cycles. Each packet has 2 header granules, 24 record
granules and the CRC granule, and leaves in four flits. The flit room of the read admission (forward path,
Read admission) starts from ``waiting_q``, counts the 64-byte record in the slot before as one flit more
because an idle close of 0 closes its packet, counts each empty slot as a flush that drains nothing, and
counts the new record as a two-beat record. A read is admitted only while that bound is at most 1.

In the second beat of the second 64-byte record the bound is 2 (``waiting_q`` 1 and the idle close), so
the read of the next cycle is held. The two packets push eight flits in 6 cycles and the flits leave one
a cycle, so ``waiting_q`` stays at 1 or 2, and the read is held until ``waiting_q`` falls to 1 with no
read in the last three slots. That takes 5 cycles. The same 11-cycle pattern (``RRsRRs.....``, two reads
and a second beat twice, then five held slots) repeats throughout the measured 2,000 ns.

Every rule in this chain is the specification's. In each cycle of the trace below, worked through by
hand, the RTL's ``level_early``, ``level_pair``, ``fits_read`` and ``fits_idle`` give the bound of the
table in Read admission, so the limit is not a fault. The bound is above the true queue, which never
held more than 2 flits while the packer's take check allows 3, because an empty slot after a close has
nothing to flush. The egress could carry one of these packets every 4 cycles (192 Gb/s).

Figures
-------

Counts of the probes over the measured 2,000 ns (2,000 ``clk_core`` cycles). A held slot is an empty
read slot with records waiting in the FIFO.

=======================================  ==================  ==================
Figure                                   ``borkum_rtx_lr``   ``borkum_rtx``
=======================================  ==================  ==================
``FIGURE three_beat_packets_gbps``       139.520             139.520
Window bound of the case, Gb/s           158.555             192.000
Live entries (``STATUS`` bits 15:8)      221                 112
``rec_ready`` low, of 1,600 cycles       510                 510
Record reads, second beats               728, 364            728, 364
Held slots                               908                 908
Held by the flit room                    908                 908
Held by any other admission term         0                   0
Cycles with ``egress_advance`` low       0                   0
Cycles with no credit                    0                   0
Allocation waits                         0                   0
Flits sent, packets closed               1,454, 364          1,454, 364
Largest ``waiting_q``                    2                   not traced
=======================================  ==================  ==================

The same runs measured packets of two beats (64-byte records). The derivative reached 105.984 Gb/s with
255 entries shown live and every held slot held by the entries, so the window binds there. The base
reached 113.664 Gb/s, one packet every 4.5 cycles on average, with 136 of 160 entries live and all 1,111
held slots held by the flit room. The base's window bound for that mix is 128.0 Gb/s, so the case's
check that the window binds fails in the base build. That check is written for the derivative's
256 entries, and the failure is the same admission limit, not a fault.

Trace
-----

Derivative, seed 1. Each line gives the values in the cycle that ends at the ``clk_core`` edge shown.
``ready`` is ``fresh_ready``, ``admit`` the admission for the next cycle's read, ``early`` and ``pair``
are ``level_early`` and ``level_pair``, and ``flit`` is the packer's flit output::

   edge, ns   slot         ready  admit  early  pair  waiting  packer  flit  live
   13009.500  read             1      1      0     1        0            1  221
   13010.500  read             1      1      0     1        0            1  221
   13011.500  second beat      1      1      0     1        0            0  221
   13012.500  read             1      1      1     2        0  take      0  220
   13013.500  read             1      1      1     2        0  take      0  221
   13014.500  second beat      1      0      1     2        1  close     1  221
   13015.500                   0      0      2     3        1  take      1  221
   13016.500                   0      0      2     3        1  take      1  222
   13017.500                   0      0      2     3        2  close     1  222
   13018.500                   0      0      2     3        2            1  222
   13019.500                   0      1      1     2        1            1  221
   13020.500  read             1      1      0     1        0            1  221

The admission falls at 13014.500, where ``pair`` 2 is over the limit of 1 for a 64-byte record at the
regfile output, and returns at 13019.500, where ``waiting_q`` is 1 and no read is counted.

Weaknesses
----------

The figures come from one seed at each level, and the base was measured with the derivative's bench top
and runs rather than with the base's own bench. A held slot is charged to the first failing term in the
order queue full, on time, ``egress_advance``, entries, flit room, so a slot that two terms would hold is
counted once. The bench case checks only that this mix stays under the window's bound. It does not
check the admission limit of 139.6 Gb/s.
