Whole sign-off of the first routed layout
=========================================

The whole sign-off ran once on the layout rebuilt from the synthesis of the committed RTL. Layout,
routing and timing passed: placement, grid, macros, routing, drc, lvs, parasitics, corners, slack
(36 of 36), clocks (16 of 16), sdc, constrained and exceptions. Its figures::

  setup_slack_ns=0.14433 hold_slack_ns=0.007952 cell_area_um2=10686 wire_length_um=5.4992e+05

Three failures came from the layout. Five of the six SRAM clock pins differed from the netlist::

  fail macros: 5 of 1282 macro inputs differ from the synthesised netlist: u_store.u_bank1_hi.u_mem/clk,
  u_store.u_bank0_lo.u_mem/clk, u_store.u_bank0_hi.u_mem/clk, u_manifest.u_lo.u_mem/clk, u_manifest.u_hi.u_mem/clk

The clock tree step hangs each SRAM on a leaf buffer of its own, fed from the input of the nearest
register leaf of clk_core. Five of the nearest leaves stood behind clock gates, so those SRAMs were
clocked by gated clocks. The same fault explains the gate-level simulation of the final netlist, in
which completions named records that were not outstanding. Only leaves that reach the clk_core mux
through buffers alone now qualify.

The slew check failed again on the select inputs of the clk_hif mux::

  fail slew/func/SS: 4 pins over; worst clk_hif_select5778/A 0.3683 ns (at most 0.32), _057288_/A1 0.3522 ns (at most 0.32)

The buffer added at the far mux moved the long wire ahead of it, still driven by the small
inverter. The buffer (BUFx12f) now stands beside the inverter and drives the wire itself.

A run of the checks that the fixes touch (equiv, rtl, gatesim, electrical, slack, clocks, routing,
drc, lvs) then passed all nine on the rebuilt layout, with a setup slack of 142.5 ps and a hold
slack of 12.3 ps. The whole sign-off has not been run again on it.

The other failures are not the layout's and are left to the owners of the configuration and the
RTL: unread ``ack_data[63:25]`` (structure), the power workload named as ``test=workload`` rather
than a bench run (power, ir), 1,182 crossings without a ``[[crossing]]`` entry, mutants at 76.7 %
(at least 85) and the missing row in ``runs/signoff.csv`` (record). The 78 registers whose next
states the rtl check could not decide followed from the gated SRAM clocks and passed after the fix.

====================  ===========  =========  ===========  =========  ============
Run                   equiv        rtl        gatesim      slew       slack
====================  ===========  =========  ===========  =========  ============
signoff_full          5 pins       5 pins     7 failing    4 pins     36 of 36
sram_leaves_ungated   6 of 6       7 of 7     20 of 20     13 of 13   36 of 36
====================  ===========  =========  ===========  =========  ============
