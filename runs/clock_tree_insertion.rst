Clock tree insertion delay
==========================

The first tree of clk_core missed the insertion target of 350 ps at SS. The clock targets report
(``scripts/clock_targets.tcl``, no derate) read::

  insertion delay, latest register                  393.2      350.0  FAIL
  insertion delay, register mean                    379.1      350.0  FAIL
  skew, 13722 unscheduled sinks                      54.9       80.0  pass

The expanded clock path showed 114 ps spent before the tree proper: a root buffer and a second
buffer on the short port net, then the scan clock mux (OA222x2, 50 ps). Global placement had
also put the clk_hif mux at the north edge, 170 um from its west port. Each mux was therefore
placed beside its port and the port nets were left without a tree of their own, which gave 350.4
ps. Larger sink clusters (40 sinks, 60 um) with BUFx8 to BUFx24 leaves took out one level: 332.5 ps
at the latest register.

The first sign-off timing run then asked for a buffer between every switching port and its logic,
and the clock ports went straight into their muxes. A port buffer beside each mux added about 25 ps
(342.0 ps). Keeping the trunks on M5 and M6 through the layer range for clock nets that reach no
register, in place of a per-net setting, let the tree builder plan them on those layers from the
start, and the routed tree came to 361.3 ps. The tree was then built of SLVT buffers, as the only
SLVT cells of the block (1.04 % of the cells against the limit of 25 %). The last row is the layout
rebuilt from the committed RTL, with the SRAMs hung on ungated leaves only, which raised the skew
to the SRAM clock pins.

============================  ==========  ========  ========  ====================
Run                           latest, ps  mean, ps  skew, ps  parasitics
============================  ==========  ========  ========  ====================
tree_lvt_first                     393.2     379.1      54.9  placement estimate
tree_mux_at_port                   350.4     337.5      47.6  placement estimate
tree_lvt_clusters_40               332.5     313.1      47.3  placement estimate
port_buffers                       342.0     327.6      52.9  extracted
trunks_planned_m5_m6               361.3     349.0      60.3  extracted
slvt_clock_tree                    283.8     276.0      41.4  extracted
sram_leaves_ungated                293.6     280.8      64.1  extracted
============================  ==========  ========  ========  ====================

The trunk rule doubles width and spacing on M5 and M6. The technology's width tables on those
layers have no width of twice the minimum (M5 steps from 0.024 to 0.12 um, M6 from 0.032 to
0.16 um), so the router draws most trunk wire at the minimum width as a taper. The trunks keep the
layers but not the rule's width; a wider legal width was not tried.
