Record latency, port to port
============================

The interface document held a record's latency from the ``clk_hif`` edge that takes its last beat to the
``clk_core`` edge that samples its first granule on ``flit_data`` to 14 ``clk_core`` cycles plus 2
``clk_hif`` cycles, with no replay pending and a credit held. The grade's own bench case found records of
the loss, resets and scan runs at 14.2 to 14.45 cycles, at 1.0 ns as at 0.908 ns. The time is spent in
the ingress FIFO before the read, and the RTL does what the specification asks there. The document's
bound left out the cycles in which the read admission holds a read, so the document is corrected and the
RTL is unchanged. The bound is now one ``clk_hif`` cycle and 14 ``clk_core`` cycles past the record's own
FIFO wait, and ``make latency-bench`` checks it on every record of the ten bench runs.

Cause
-----

The first record over the bound, tag 10069 of the loss run at 1.0 ns, was traced with ``$display``
probes on the ingress FIFO, the packer and the egress (Verilator 5.046, built with ``-j 4``). It is an
8-byte record taken 1.25 ns after the 53-byte record 10068, which follows the 49-byte record 10067. All
three are back to back from the host. Record 10067 is the eighth record of its packet, so its take closes
the packet and leaves two flits waiting behind the flit register.

Record 10069 could first be read in the cycle that ends at 1896.5 ns. In that cycle the read controller
reads the second beat of 10068, because no read starts in the cycle after a two-beat read. In the same
cycle the read admission finds two flits waiting and a two-beat record in the slot before, which gives
a bound of 2 on the flits waiting at the next take. The new record is counted as a two-beat record, and
2 + 2 is over the limit of 3, so ``fresh_ready`` is low in the next cycle. The read follows one cycle
later, two cycles after the record could first be read. From the read on, the record takes the 8 cycles
that the egress assertion checks.

Both cycles are required behaviour. In the specification the core reads both beats of a record in
consecutive cycles (section Core side), and the read admission counts the new record as a two-beat record
and holds the read when the flit room is short, so that the record waits in the FIFO instead of the
fresh record queue (section Read admission). The old bound allowed one cycle for the second beat of an
earlier two-beat record and had 1.25 ns less one ``clk_core`` period of slack. A wait of two cycles
therefore fits only when the record count is written at most 0.25 ns before a ``clk_core`` edge at
1.0 ns, or 0.34 ns at 0.908 ns. The bench's clocks give four phases at 1.0 ns (0.205, 0.455, 0.705 and
0.955 ns), and the records at 14.20 and 14.45 cycles are those with a wait of 2 at the phases of 0.455
and 0.705 ns.

Trace of record 10069, loss run, seed 5, 1.0 ns. Each line gives the values in the cycle that ends at the
edge shown. ``count`` is the decoded record count in the core, ``read`` the count of records read,
``waiting`` the packer's flits waiting behind the flit register and ``packet`` open/records::

   1889.545 clk_hif   taken 10068 second beat   write 1 count 104
   1890.795 clk_hif   taken 10069 len 8         write 1 count 104
   1892.045 clk_hif                             write 1 count 105   (10069 written, count 106)
   1892.500 clk_core  count 104 read 103 second 0 fresh_ready 1 fresh_rd 1  waiting 0 packet 1/6   (10067)
   1893.500 clk_core  count 104 read 104 second 1 fresh_ready 1 fresh_rd 0  waiting 0 packet 1/6
   1895.500 clk_core  count 106 read 104 second 0 fresh_ready 1 fresh_rd 1  waiting 0 packet 1/7   (10068)
   1896.500 clk_core  count 106 read 105 second 1 fresh_ready 1 fresh_rd 0  waiting 2 packet 0/0   admit 0
   1897.500 clk_core  count 106 read 105 second 0 fresh_ready 0 fresh_rd 0  waiting 1 packet 0/0
   1898.500 clk_core  count 106 read 105 second 0 fresh_ready 1 fresh_rd 1  waiting 0 packet 0/0   (10069)
   1907.500 clk_core  flit_valid 1, first granule of 10069 sampled, 16.705 ns after 1890.795

A sweep of full-rate traffic showed that the wait is not limited to two cycles. Each held read delays the
records waiting behind it, and the backlog shrinks only by the time a ``clk_hif`` cycle is longer than a
``clk_core`` cycle, 0.25 cycles per beat at 1.0 ns and 0.377 at 0.908 ns. Mixes of one-beat and 64-byte
records close packets after two-beat records often enough that holds gather, and records waited up to 6
cycles at 1.0 ns. No fixed cycle count follows from the document's conditions, so the corrected bound
names the FIFO wait as a term of its own.

Bound
-----

Cycle by cycle for record 10069, and the most each step can take. Cycle counts are of ``clk_core``.

============================================  ==================  ============================================
Step                                          Edge, ns            Most
============================================  ==================  ============================================
Last beat taken at ``rec_*``                  1890.795            0
Regfile write and record count                1892.045            1 ``clk_hif`` cycle
Synchronizer stage 1 (phase)                  1892.500            1
Synchronizer stage 2                          1893.500            1
Record count decoded                          1894.500            1
Availability flag of the read controller      1895.500            1
FIFO wait                                     1896.500, 1897.500  the wait (2 here)
Read (``fresh_rd``), regfile samples          1898.500            1
Eight stages to the east port register        1906.500            8
Sampling edge of the bench                    1907.500            1
Total                                                             1 ``clk_hif`` cycle, 14 cycles and the wait
============================================  ==================  ============================================

The bound is 15.25 ns at 1.0 ns and 13.98 ns at 0.909 ns, plus the wait. The wait is 0 for a record that
the core can read at once. Without held reads it is at most 1, because the core reads one beat per cycle
and the host delivers at most one beat per ``clk_hif`` cycle, which is longer. The RTL crosses the record
count at once, and the bench does the same. In the layout the crossing is bounded to 0.8 ns, which can
add one cycle of phase. The interface document's latency row and the latency paragraph of the
specification's testbench section now give this bound.

Check
-----

The bench case takes each record's wait from the read controller (``record_bin_q``, ``read_count_q`` and
``fresh_rd`` of ``u_ingress``), since no port shows it, and matches it to the record by the tag in the
beat register. With ``+grade_latency_wait``, ``+grade_latency_hif=1`` and ``+grade_latency_cycles=14``
it fails a record over one ``clk_hif`` cycle and 14 cycles past its wait, and a checked record without a
known wait. It stops at a NACK, a replay flit, a reset, a change of the ``clk_core`` period or a credit
count below 2, as before. ``make latency-bench`` runs the ten runs of ``design.json`` with these
plusargs, and ``make test-latency-bench`` runs the loss run with the bound one cycle short
(``tests/cases/grade_latency/wait_short_bound.args``), which must fail on the case's own error. Without
the new plusargs the case keeps its old bound, so ``make grade-bench`` and ``make test-grade-bench`` give
the same results as before.

Results
-------

Records over the old bound, from the case with ``+grade_latency_report``. Every other run had none.

============  =========  ======  ===============  ===========
Run           Period ns  Record  Cycles past      FIFO wait
                                 2 ``clk_hif``
============  =========  ======  ===============  ===========
loss, 5       1.0        10069   14.20            2
resets, 7     1.0        10845   14.45            2
resets, 7     1.0        10a34   14.21            2
scan, 10      1.0        10058   14.20            2
resets, 7     0.908      100b3   14.19            2
resets, 7     0.908      10968   14.23            2
============  =========  ======  ===============  ===========

``make latency-bench`` at 1.0 ns (the 1.0 GHz grade) and at 0.908 ns (``GRADE=g1100``). Every
run passed. The worst column gives the largest latency past the wait, in cycles after one ``clk_hif``
cycle, against the bound of 14.

==========  ========  ==========  =========  ===========  ==========  =========  ===========
Run         Records   1.0 ns      1.0 ns     1.0 ns       0.908 ns    0.908 ns   0.908 ns
            checked   worst       wait max   old bound    worst       wait max   old bound
==========  ========  ==========  =========  ===========  ==========  =========  ===========
workload    3,680     12.95       2          pass         12.85       1          pass
mixed       19        12.20       0          pass         12.87       0          pass
latency     1,888     13.95       2          pass         14.00       2          pass
cplstall    240       13.95       0          pass         14.00       0          pass
loss        218       13.95       2          1 over       13.97       1          pass
window      160       12.70       0          pass         13.00       0          pass
resets      1,768     13.96       3          2 over       14.00       2          2 over
ring        200       13.95       2          pass         13.96       1          pass
store       360       13.95       0          pass         14.00       0          pass
scan        100       13.95       2          1 over       13.95       1          pass
==========  ========  ==========  =========  ===========  ==========  =========  ===========

The resets run checks 1,778 records at 0.908 ns. The worst of 14.00 at 0.908 ns is a record whose count
is written 1 ps after a ``clk_core`` edge, so its phase is 0.907 ns, nearly a full cycle. The ten
runs take 4 s one after another. ``make test-latency-bench`` failed as required at both periods, on
record 10014 at 14.955 ns (1.0 ns) and 13.385 ns (0.908 ns) against a bound of 13 cycles.
``make grade-bench`` and ``make test-grade-bench`` gave the old summaries at both periods.

A sweep outside the repository ran a copy of the bench top with one more run of clean full-rate traffic
(random length lists, mostly at full rate, ack round trip 150 ns, credits back in 2 to 4 cycles), 300 seeds each of random
lengths and of two or three lengths, at both periods. Of 14.3 million records none was over the new
bound, and the longest waits were 6 cycles at 1.0 ns and 3 at 0.908 ns.

Not checked
-----------

* No bound on the FIFO wait was proved. The document gives the waits that were seen.
* The crossing delay of the layout is not simulated, and the bench does not check the one cycle of phase
  that it can add.
* ``make latency-bench GRADE_BENCH_PERIOD=0.909`` fails in the loss run's tail-release sweep for its own
  reason (README, open items). Each grade runs at its own bench period, as ``make targets`` calls it.
* The latency run's own check of 16.5 ns and its comment in the testbench keep the old accounting. That
  run meets 16.5 ns because its records wait at most two cycles, and the figure holds for its traffic
  only.
