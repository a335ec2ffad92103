Closure of borkum_rtx_lr
========================

Run ``lr_closure`` rebuilds the derivative from its spare stage on, on the RTL frozen at 92926b6 and the
floorplan of run ``lr_first_pass``, with two changes of the layout: the SRAM clock buffers hang where
their SRAMs are clocked with the registers, and the spare groups follow the registers into the pin
channels and into the smaller clock domains. Its functional constraints come from the one SDC that
both levels now share (``runs/sdc_single_source.rst``). ``make LEVEL=lr gds final-report`` ran every
stage on 8 threads. Its first final DEF (sha256 ``f496adaa...``) missed hold in sign-off by 0.8 ps,
and the timing ECO was run again with a hold margin of 20 ps (section Sign-off). The final DEF has
sha256 ``4af3130d51a9dfd17f9edb4a8bc7e93288e86661b8f5fd7ae4bd19bba3953bbe``. The figures before that
section are those of the first final DEF, whose stages up to detailed routing the second shares. Figures of ``lr_first_pass``
stand beside the new ones. Every slack of a path into or out of a macro rests on the kit's typical-only
SRAM and regfile models and is an estimate.

SRAM clocks
-----------

In the first pass each SRAM clock buffer stood beside its clock pin and was driven from the input net
of the nearest ungated register leaf. The store's leaves stand by the registers at the channels' feet,
so that input net ran up to 60 um into a channel, and the store's clock pins came 20 to 50 ps after the
registers. The tree stage of the derivative now tries, for each SRAM clock buffer, every net on the
path from that leaf up to the clk_core mux, and keeps the one at which the SRAM's clock pin comes
nearest the registers' mean arrival (``flow/levels/lr/sram_clocks.tcl``). On placement estimates the
ten pins went from 352 to 423 ps, against a register mean of 363.7 ps, to 352 to 370 ps; each buffer
moved one or two levels up. No pin needs an offset.

``make LEVEL=lr sram-clocks`` reads the extracted routes at SS and at FF, each in a session of its own.
Clock arrivals are nominal, without the constraints' derates, and slacks are those of the constraints:

=================================================  ==============  ==============
clk_core at SS                                     lr_first_pass   lr_closure
=================================================  ==============  ==============
register clock pins, earliest to latest            290.4 to 327.0  284.3 to 318.0
register mean                                      301.2           297.4
``u_store.u_bank0_lo.u_mem``, ``u_bank0_hi``       341.8, 339.3    287.6, 285.0
``u_store.u_bank1_lo.u_mem``, ``u_bank1_hi``       326.9, 324.7    276.5, 274.3
``u_store.g_upper.u_bank0_lo.u_mem``, ``_hi``      341.5, 338.3    287.3, 308.4
``u_store.g_upper.u_bank1_lo.u_mem``, ``_hi``      326.8, 323.3    276.3, 304.4
``u_manifest.u_lo.u_mem``, ``u_hi``                320.7, 317.0    289.3, 303.6
``u_ingress.u_rf0`` to ``u_rf3``, read clocks      294.7 to 311.1  293.7 to 298.7
latest sink, macro pins included                   341.8           318.0
skew of the unscheduled sinks (``clock-targets``)  51.4            43.7
=================================================  ==============  ==============

All figures are in ps. Once extracted, the bank 1 pins came about 20 ps before the register mean,
since the placement estimate read their long input wires as slower than the routes are. They still
lie within the registers' spread of the base's tree, and the earliest sink of the design is now
``u_store.u_bank1_hi.u_mem``.

=========================================  ==============  ==============
Path, worst slack                          lr_first_pass   lr_closure
=========================================  ==============  ==============
store read into ``st_rd_data``, setup SS   +454.2 ps       +505.4 ps
manifest read, setup SS                    +607.0 ps       +626.3 ps
store inputs, setup SS                     +192.4 ps       +132.7 ps
manifest inputs, setup SS                  +389.4 ps       +410.5 ps
store inputs, hold FF                      +16.2 ps        +21.0 ps
manifest inputs, hold FF                   +21.6 ps        +13.4 ps
hold buffers on SRAM inputs                886             245
hold buffers in all (% of cell area)       5,900 (3.51%)   4,517 (2.69%)
=========================================  ==============  ==============

The hold buffer counts are those of ``make LEVEL=lr hold-cells``. Of the 4,517, 3,283 serve functional
data and 989 scan inputs (3,987 and 1,027 in the first pass).

Spare cells
-----------

The store's pin channels are blocked for the global placer only above the read pins (a soft
blockage), and detailed placement put store registers there. The spare stage had kept every group out
of every blockage, so those registers had no group within the reach. With ``SPARE_CHANNEL_GROUPS`` a
group may stand where a blockage is soft, and with ``SPARE_FLOP_REACH`` every clk_hif and clk_ring
register gets a spare flop of its own clock within 20 um: the nearest clk_core group within reach
changes clock, and a group is added where none is. Both are set for the derivative alone. The reach
check judges the channel registers of a level that allows groups there. ``make LEVEL=lr spare-reach``
on the final DEF:

===========================================  ====================  ====================
Figure                                       lr_first_pass         lr_closure
===========================================  ====================  ====================
groups (clk_core, clk_hif, clk_ring)         156 (148, 4, 4)       163 (146, 13, 4)
nearest group to a register, bound 20 um     18.6 um               18.6 um
registers in a pin channel                   71, not judged        72, judged
nearest group to a channel register          28.6 um               15.3 um
nearest clk_hif spare flop, bound 20 um      112.7 um, no bound    16.1 um
nearest clk_ring spare flop, bound 20 um     16.1 um, no bound     16.1 um
nearest clk_core spare flop, not judged      26.7 um               32.9 um
least groups within 20 um of a CSR register  3                     3
spare area; utilization with spares          277.5 um2; 53.56%     289.9 um2; 53.58%
===========================================  ====================  ====================

Seven clk_core groups changed clock, and none was added. The farthest clk_core spare flop moved from
26.7 to 32.9 um, which no bound judges, since a clk_core change can take a flop of any clk_core group
within reach of its gates. The row ``borkum_rtx_lr_spare_reach`` is taken out of ``signoff/pending``.

Layout stages
-------------

=====================================  ===========  ==========  ===========  ==========
Stage, worst slack                     Setup, ps    Hold, ps    first pass   first pass
                                                                setup        hold
=====================================  ===========  ==========  ===========  ==========
clock tree                             +43.6        -64.9       +75.3        -52.2
setup and hold repair                  +53.4        +15.0       +53.6        +15.0
global route, before its repair        +45.0        +2.6        +22.8        -2.6
global route                           +45.0        +15.1       +98.2        +15.8
detailed route and timing ECO          +56.6        +13.0       +118.6       +12.6
the same, hold margin 20 ps            +56.6        +20.1
=====================================  ===========  ==========  ===========  ==========

Setup is the worst functional slack at SS and hold the worst of both modes at FF, from the flow's
own timing. The first global routes overflowed on 6,283 gcell edges, which the router's iterations
cleared to one track on one edge, and detailed routing left no violation and no antenna fault.

The worst setup path at the end is the ack table's timeout count (``u_ack_table.ack_low_q[0][3]`` into
``u_ack_table.cnt_timeout``), +56.6 ps. The same path read +146.3 ps in the first pass, where the repair
at global route had sized and remapped it further than its margin asked: here the repair found the
design within its margin after global routing and left it. The path does not touch an SRAM, and its
clocks arrive within 4 ps of their first-pass arrivals.

Sign-off
--------

The whole sign-off of the first final DEF, ``signoff run signoff/borkum_rtx_lr.toml`` on 10 cores, failed
two checks and passed the other 28::

  FAIL  slack        35 of 36 items passed, 1393 s
          fail hold/shift/FF: -0.000788 ns (at least 0), rec_data[140] to u_ingress.in_data_q[140]$_DFFE_PP_/D
  FAIL  record       19 of 20 items passed, 0 s
          fail setup_slack_ns: 0.065181, recorded as 0.12061 (within 0.02)

The flow's timing ECO had read that end at +13.0 ps, its worst, against its margin of 12 ps. Sign-off
clocked the capture register on the clk_hif tree 11.4 ps later (275.7 against 264.3 ps at FF). On a
port path launch and capture share no part of the clock, so the whole difference of the tree reaches
the slack, where a register-to-register path keeps only that of its branches (about 5 ps in the first
pass). The derivative's timing ECO now holds every end to 20 ps (``ROUTED_HOLD_MARGIN`` in
``flow/levels/lr.mk``). It added 224 hold buffers and brought the flow's worst hold to +20.1 ps in both
modes at FF, with setup unchanged at +56.6 ps.

The record check failed because the setup figure of ``runs/signoff.csv`` was the first pass's. The
slack check was run again on the final DEF with ``--record`` (run ``signoff_lr_slack``), which renews
the slack figures of that file. It passed, 36 of 36 items, with setup +65.2 ps at SS and hold +6.6 ps
at FF. The whole sign-off of the final DEF is the release run of 1.3 (``runs/release_1_3.rst``),
``SIGNOFF PASS`` with ``--release`` from a clean clone, whose figures stand beside the first pass's:

==============================  ==============  ==============
Sign-off figure                 lr_first_pass   lr_closure
==============================  ==============  ==============
setup slack, SS                 +120.6 ps       +65.2 ps
hold slack, FF                  +7.3 ps         +6.6 ps
clock skew; port skew           41.0; 29.2 ps   46.4; 34.2 ps
power at TT (estimate)          114.8 mW        114.5 mW
IR drop VDD (estimate)          1.28%           1.28%
wire length                     753,957 um      758,556 um
hold buffers (``hold-cells``)   5,900 (3.51%)   4,741 (2.82%)
==============================  ==============  ==============

The hold buffers of the final DEF are 4,741, of them 249 on SRAM inputs. Pictures of the final layout
are in ``runs/pictures/lr_closure``; the drop map is drawn from the release run's sign-off.

.. image:: pictures/lr_closure/borkum_rtx_lr.clock_tree.png
   :width: 100%

.. image:: pictures/lr_closure/borkum_rtx_lr.spares.png
   :width: 100%

Misses and weaknesses
---------------------

- The bank 1 store pins arrive about 20 ps before the register mean once extracted, while the choice of
  net was made on placement estimates.
- The clk_core spare flops are up to 32.9 um from a clk_core register.
- Setup slack at SS fell from +118.6 to +56.6 ps in the flow, on a path that neither change touches.
- Sign-off's hold at FF, +6.6 ps, stays about 13 ps under the flow's +20.1 ps on the port paths in
  shift mode; the cause of the later capture clock in sign-off was read from one path, not traced.
- The integration notes of the derivative still give the first pass's layout figures.
