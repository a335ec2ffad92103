Shift-mode hold of borkum_rtx_lr at FF
=======================================

In shift mode the clock muxes of the derivative pass scan_clk onto the clk_core, clk_hif and clk_ring
trees, and every port is timed against scan_clk. On the released layout of run ``lr_closure`` (final DEF
``4af3130d...``) the worst hold ends at FF are the record inputs into ``u_ingress.in_data_q``, on the
clk_hif tree behind the mux ``_080614_``. The flow's timing ECO reads them at +20.1 ps and sign-off of
the release run of 1.3 (``runs/release_1_3.rst``) at +6.6 ps. Run ``lr_shift_hold`` traces the 13.6 ps
on the worst of them, ``rec_data[205]`` into ``u_ingress.in_data_q[205]``, to its arcs and to the
settings that make them.

What was run and read
---------------------

Sign-off's own hold report and timing facts of that release run (shift mode, FF) give the path, its
reference pin and the slack of every end. Nothing of sign-off was run again, since its report shows each
arc.

The flow's side was timed in the router, on 4 threads, on a copy of the released ``13_eco_timing.odb``,
with the libraries, scenes, constraints, wire values and extraction of ``flow/eco_timing.tcl``. It gives
the stage's figures exactly (+56.6 ps setup at SS, +20.1 ps hold at FF in both modes). Each further run
of the same session changed one setting. Two OpenROAD sessions served as cross-checks. The first timed
sign-off's layout and parasitics with the shift constraints at FF and gave +6.57 ps on the path, as
sign-off did, with the input pin of each arc. The second extracted the released DEF with the
platform's rules and the kit's via resistances. Its SPEF equals sign-off's FF parasitics byte for byte
past the date line, after 2 min 18 s.

No sign-off, no flow stage and no file under ``flow/`` or ``constraints/`` was run again or changed. The
scripts of the run were kept outside the repository.

The path side by side
---------------------

The flow's column is the stage's session, the sign-off column the OpenROAD cross-check, whose times
equal sign-off's report. Arcs are in ps, each with the wire ahead of it unless a wire has a row of its own.

=========================================================  =======  ========  ==========
Arc                                                        Flow     Sign-off  Difference
=========================================================  =======  ========  ==========
launch, clock arrival at the reference pin                 216.71   215.49    +1.22
input delay (-min, scan_clk)                               0.00     0.00      0.00
port driver ``BUFx2_ASAP7_75t_R`` and port net             10.67    10.15     +0.52
``input146``                                               18.62    18.18     +0.44
``_096417_``                                               16.23    16.03     +0.20
``hold9667``, ``hold9668``                                 33.45    33.54     -0.09
data arrival                                               295.67   293.39    +2.28
capture, ``scan_clk`` to ``clkbuf_1_0__f_scan_clk/Y``      39.06    39.30     -0.24
wire to ``clkbuf_2_0_0_scan_clk``, and that cell           27.24    28.30     -1.06
wire ``clknet_2_0_0_scan_clk``                             9.64     12.27     -2.63
``clkbuf_3_0_0_scan_clk``                                  19.54    19.76     -0.22
wire ``clknet_3_0_0_scan_clk``                             7.73     13.64     -5.91
``clkbuf_4_0_0_scan_clk`` (input slew 27.3 and 44.4 ps)    17.57    19.59     -2.02
``clkbuf_5_0__f_scan_clk``, ``clkbuf_leaf_1_scan_clk``     35.30    35.83     -0.53
mux ``_080614_``, A2 to Y                                  24.63    22.60     +2.03
clk_hif tree to ``u_ingress.in_data_q[205]/CLK``           82.95    83.82     -0.87
capture clock arrival                                      263.66   275.12    -11.46
hold uncertainty                                           8.00     8.00      0.00
library hold time                                          3.84     3.70      +0.14
slack                                                      +20.17   +6.57     +13.60
=========================================================  =======  ========  ==========

Both sides time the FF libraries with the early and late derates of the shift constraints (0.95 and
1.05), propagated clocks without source latency, and no reconvergence credit, since a port path shares
no clock with its launch. The flow chose ``u_ingress.beat_data[138]`` (clk_hif, behind the clock gate
``u_ingress.u_beat_data_gate``) as the reference pin of the input delays, sign-off
``u_store.u_alloc.in_use_q[364]`` (clk_core). The port driver gives the same delay on both sides once
both read the same parasitics (10.14 and 10.15 ps), so it takes no part.

Cause
-----

Three settings make the difference, and the first makes most of it.

The flow's routed timing reads the router's own extraction, and sign-off reads OpenROAD's. On the two
long nets of the scan_clk trunk ahead of the clk_hif mux, ``clknet_2_0_0_scan_clk`` and
``clknet_3_0_0_scan_clk``, OpenROAD's extraction carries 3.6 fF more coupling each, and 2.7 and
3.2 fF more capacitance in all (30.3 and 18.3 fF). Their wires come 2.6 and 5.9 ps slower, and the
slower edge at ``clkbuf_4_0_0_scan_clk`` costs that cell 2.0 ps more. Sign-off thus clocks the capture register
11.5 ps later, and on a port path the whole of it reaches the slack. With sign-off's parasitics read
into the stage's session and nothing else changed, the path reads +8.26 ps (11.9 ps lower), and the
functional figures meet sign-off's too (setup +65.1 ps at SS, hold +14.0 ps at FF).

The shift constraints take the reference pin from ``at_mean_arrival scan_clk`` while the stage reads
them, before its scenes are defined and before any parasitics are read, so the pin nearest the mean is
chosen on arrivals without wires. ``u_ingress.beat_data[138]`` arrives 3.7 ps after sign-off's pin at
FF on sign-off's parasitics (2.8 ps on the router's), and the flow gains that much slack on every
scan_clk input.

The mux passes scan_clk through two inputs (A2 and C1, the hazard-free term), and the router times
inputs that carry one signal as switching together. OpenROAD's timer takes them one by one and uses
the worst of the cell's conditional arcs, 22.6 ps against the router's 24.6 ps, derates included. This
makes the flow 2.0 ps more pessimistic at the capture clock.

=====================================================  ==========================================  ===========  ==============
Timing of the released layout, shift mode at FF        Reference pin of the scan_clk input delays  ``[205]``    Worst, ps
=====================================================  ==========================================  ===========  ==============
stage's session, router's extraction                   ``u_ingress.beat_data[138]``                +20.17       +20.1
the same, sign-off's pin                               ``u_store.u_alloc.in_use_q[364]``           +17.36       +17.4
stage's session, sign-off's parasitics                 ``u_ingress.beat_data[138]``                +8.26        +8.3
the same, sign-off's pin                               ``u_store.u_alloc.in_use_q[364]``           +4.59        +4.6
the same, mux inputs one by one                        ``u_store.u_alloc.in_use_q[364]``           +7.12        +7.1
FF alone, constraints after parasitics, router's       ``u_store.u_alloc.in_use_q[5]``             +16.20       +16.2
the same, sign-off's parasitics                        ``u_ack_table.g_entry[25].tick_q[1]``       +3.80        +3.8
the same, mux inputs one by one                        ``u_ack_table.g_entry[25].tick_q[1]``       +6.33        +6.3
sign-off, release run of 1.3                           ``u_store.u_alloc.in_use_q[364]``           +6.57        +6.6
=====================================================  ==========================================  ===========  ==============

The parasitics alone bring the flow within 1.7 ps of sign-off, and all three settings within 0.2 to
0.6 ps. The next four ends of sign-off's report (``rec_data[113]``, ``[253]``, ``[80]`` and ``[140]``)
move alike, from +20.41, +20.35, +20.66 and +26.35 ps in the stage's session to +7.41, +7.58, +7.89 and
+12.93 ps with all three set by hand, against sign-off's +6.78, +6.99, +7.22 and +12.34 ps.

The router's extraction has no option that closes the gap. A coupling reach of 10 tracks with a
context depth of 5, one resistor for each wire, and each of its three older extraction versions moved
the path by 1.2 ps at most (+18.98 ps).

Proposal
--------

The flow's hold figure equals sign-off's once its timing reads OpenROAD's extraction of the DEF with
the kit's via resistances, in a session of one mode and one corner that reads the constraints after the
parasitics and times inputs that share a signal one by one. On the released layout that gives +6.33 ps
against sign-off's +6.57 ps.

As a report after the final DEF, such a session writes no database and changes no released layout. Its
commands belong with the tool scripts. It is not applied here. If the timing ECO itself repaired hold on
those parasitics, its buffers would change, and every level whose stage runs again would get a new
layout, so that belongs to the next revision's own settings.

Until then the stage reads hold at FF 13.6 ps above sign-off on the shift-mode port paths of this
layout, and 6.1 ps above it in the functional mode. A hold figure of the next revision can be judged
only from such a report or from sign-off's slack check. ``ROUTED_HOLD_MARGIN`` of 20 ps covers the gap with 6.6 ps left.

Misses and weaknesses
---------------------

- Why the two extractions differ was seen on one net. OpenROAD keeps the 809-ohm run of
  ``clknet_3_0_0_scan_clk`` as one resistor with nearly all 15.4 fF of its coupling on the load-side
  node, where the router cuts the net into 22 pieces with the coupling spread along them. The extractors
  were not traced further. Over the whole layout the router's extraction has 7.7% more capacitance but
  35% less coupling than OpenROAD's, so no scale on layer capacitance can match the two.
- The reference pin follows the corners in the session and the parasitics. With FF alone and sign-off's
  parasitics the router chose ``u_ack_table.g_entry[25].tick_q[1]`` and not sign-off's pin, and the
  path still came within 0.3 ps of sign-off. On another layout the two choices can lie a few ps apart.
- With sign-off's pin set by hand and the other two settings changed, 0.5 to 0.7 ps are left on the five
  paths. On ``rec_data[205]`` they lie in small arc differences on the clock trees (``clkbuf_0__023079_``
  and ``clkbuf_0__023093_``) and were not traced.
- Only the five worst shift-mode port paths at FF were compared arc by arc. Functional hold at FF and
  the SS scenes were compared by their worst figures alone.
- Whether the mux inputs switch together or one by one was not judged against a circuit simulation.
  Sign-off's reading binds.
- The scripts of the run are not in the repository, so the run cannot be repeated from it.
