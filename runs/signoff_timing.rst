Sign-off timing checks
======================

The first run of the slack, electrical and clock checks on the routed layout passed on slack and
failed on electrical::

  fail slew/func/SS: 4 pins over; worst _065464_/A1 0.4266 ns (at most 0.32), _076150_/A1 0.4125 ns (at most 0.32)
  fail port_buffers: 4 ports meet logic with no buffer or pad between: clk_core, clk_hif, clk_ring, scan_en

Both came from the clock muxes placed beside their ports. The select inputs of the three muxes hang
on one scan_mode inverter near the north edge, and the clk_hif mux now sits at the west edge, 110 um
away; the inverter (INVx1) drove that wire with a slew of 0.43 ns at SS. Case analysis holds this net
constant in both modes, so the repair steps leave it alone. The clock ports, with no tree on their
short nets, reached their muxes without a buffer, and scan_en, also under case analysis, had been
left out of the port buffering after global placement.

Each clock port now gets a buffer beside its mux, a mux farther than 20 um from the driver of a
select input gets a buffer of its own there, and the scan_en port gets a buffer ahead of its tree.
The second run passed all three checks::

  PASS  electrical   13 of 13 items passed, 252 s
  PASS  slack        36 of 36 items passed, 253 s
  PASS  clocks       16 of 16 items passed, 906 s
  figures: period_ns=1 setup_slack_ns=0.13834 hold_slack_ns=0.010083

====================  ==============  ================  ================  ==============
Run                   slack           electrical        clocks            insertion, ps
====================  ==============  ================  ================  ==============
route_manifest_halo   36 of 36        10 of 13          not finished      317.8
slvt_clock_tree       36 of 36        13 of 13          16 of 16          283.8
====================  ==============  ================  ================  ==============

The paths that touch the macros rest on their typical-only timing views, so their slack is an
estimate. The first run's clock check was stopped before it ended, once the layout had changed.
