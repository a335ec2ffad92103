First synthesis of borkum_rtx_lr
================================

The long-reach derivative was synthesized by ``make LEVEL=lr synth`` at commit 92926b6, with 8
threads and the functional constraints of the base. The same command run on a clean export of that
commit and in the working copy, where the derivative's own functional constraints were in place,
gave byte-identical netlists and path reports, so the figures below hold for both. Every slack is
taken with ideal clocks and wires estimated by fan-out alone, before any layout. The macro timing
comes from the kit's fakeram models, which have typical values only, so the slacks are estimates.

The base column is ``make synth`` of the parameterized RTL with its defaults, whose netlist is
byte-identical to the one synthesized before the parameters were added.

=============================  ==============  ==============  ==============
Figure                         borkum_rtx      borkum_rtx_lr   plan
=============================  ==============  ==============  ==============
cells, macros included         55,671          75,081          about 68,000
registers                      14,412          17,374
cell area, um2                 16,229.9        24,265.6
of which macros, um2           7,797.0         13,300.8
standard cells, um2            8,432.9         10,964.9
macros                         10              14              14
worst slack, ps                +100.8          +47.7
=============================  ==============  ==============  ==============

The derivative has 7,081 cells (10.4 %) more than the plan's figure for its first synthesis. Of the
2,962 added registers, 1,680 are in the ack table, 904 in the store (slot allocator and its group
summaries at 1,024 slots) and 291 in the completion unit, 256 of which are the replay flag vector.

Scan chains
-----------

Flops were counted per clock domain by tracing the clock pin of every flop in the netlist back
through the clock gates and the scan clock muxes to its clock port. Each domain takes as many
chains as keep its average at or under 860 flops, and no chain may exceed 900 flops. The scan port
width of ``borkum_rtx_lr`` is set to the total, 22 chains.

=========  ======  ======  ================
Domain     Flops   Chains  Flops per chain
=========  ======  ======  ================
clk_core   16,704  20      835.2
clk_hif    488     1       488
clk_ring   182     1       182
total      17,374  22
=========  ======  ======  ================

Nineteen chains would hold clk_core at 879.2 flops each, under 900 but above the average of 860. The
base, counted the same way, has 13,742 clk_core flops in its 16 chains.

Worst paths
-----------

The path report lists the 20 worst endpoints. The worst is an input path of clk_hif, from
``cpl_ready`` to ``u_cpl_fifo.read_gray_q[0]`` (+47.7 ps), where an AND3 and an inverter drive
fan-outs of 69 and 129 without buffers. The other 19 run from ``u_packer.packet_open_q`` into the
fresh queue's ``u_packer.u_fresh.g_entry[3].entry_data_q`` bits, at +83.8 ps to +87.7 ps. No path of
the store read through the depth mux, of the manifest read into the store address or of the ack
table loop is among them, so each of these has at least 87.7 ps of slack with ideal clocks.

The synthesis estimate of the layout (wires, clock tree and port buffers) misses the 1,000 ps clock
by 3 ps, on the path from ``u_egress.flit_data[133]`` to its output port.

An earlier run of the same RTL with 20 scan ports, before the chain count was set, gave 75,294 cells
and a worst slack of -24.7 ps on the same ``cpl_ready`` path. The register count was the same. The
cell count and the worst slack therefore move by a few hundred cells and about 70 ps between runs of
nearly equal RTL, and should be read with that spread.

Macros
------

The netlist holds these 14 macro instances.

=====================================  ===============
Instance                               Macro
=====================================  ===============
u_store.u_bank0_lo.u_mem               fakeram_256x128
u_store.u_bank0_hi.u_mem               fakeram_256x128
u_store.u_bank1_lo.u_mem               fakeram_256x128
u_store.u_bank1_hi.u_mem               fakeram_256x128
u_store.g_upper.u_bank0_lo.u_mem       fakeram_256x128
u_store.g_upper.u_bank0_hi.u_mem       fakeram_256x128
u_store.g_upper.u_bank1_lo.u_mem       fakeram_256x128
u_store.g_upper.u_bank1_hi.u_mem       fakeram_256x128
u_manifest.u_lo.u_mem                  fakeram_256x64
u_manifest.u_hi.u_mem                  fakeram_256x64
u_ingress.u_rf0.u_mem                  fakeregfile_64x64
u_ingress.u_rf1.u_mem                  fakeregfile_64x64
u_ingress.u_rf2.u_mem                  fakeregfile_64x64
u_ingress.u_rf3.u_mem                  fakeregfile_64x64
=====================================  ===============
