# the derivative keeps its own outline, macro places and pins of release 1.3, so that it drops into the
# NIC top in the place of that release; its starting utilization is checked instead
RELEASED_FLOORPLAN = flow/levels/lr/released_floorplan

# floorplan
# The eight store macros stand in two rows against the north-west corner, each channel faced by
# both depth halves of one bank half, so that the depth mux sits at their read pins. The manifest
# stands east of the store with its pins towards the ack table.
MACROS_TCL = flow/levels/lr/macros.tcl
PINS_SCRIPT = scripts/pins_lr.py
LEVEL_PIN_OPTIONS = --chains $(SCAN_CHAINS)

# routing
# The tree reaches about 360 um from the north centre to the south corners, against 300 um in the
# base. Its trunks go on M6 and M7, whose resistance per um is about 40% under M5's: on M5 and M6 the
# latest register's insertion came to 357 ps at SS, on M6 and M7 to 324 ps (placement estimates).
CLOCK_LAYERS = M6-M7

# scan
# The RTL's scan port width is the chain count; clk_core takes the lower numbers. The first
# synthesis gave 16,704 clk_core flops, which need at least 19 chains of 900.
SCAN_CHAINS = clk_core:20 clk_hif:1 clk_ring:1

# clock tree
# The base's tree stage runs with the derivative's SRAM count, and its SRAM clock buffers move up
# the tree to the registers' arrival; the offsets have a list of their own.
CLOCK_TREE_TCL = flow/levels/lr/clock_tree.tcl
SRAM_CLOCK_PINS = 10
LEVEL_CLOCK_WORDS = $(SRAM_CLOCK_PINS)
LEVEL_CLOCK_INPUTS = flow/levels/lr/sram_clocks.tcl
OFFSETS_FILE = flow/levels/lr/offsets.tsv
export SRAM_CLOCK_PINS

# targets
# the die-area goal of the derivative's limits, the outline of its RTL freeze
CELL_TARGET_OPTIONS = --die-area-limit 50750

# spares
# The write part of each store channel is blocked only for the global placer, and detailed placement
# put 71 store registers there. Groups may stand there too, and each smaller domain's registers get
# a spare flop of their own clock within the reach.
SPARE_CHANNEL_GROUPS = 1
SPARE_FLOP_REACH = $(SPARE_REACH)

# timing ECO
# In run lr_closure the stage read the worst shift-mode hold end at FF, the port path from rec_data[140]
# into u_ingress.in_data_q[140], at +13.0 ps, and sign-off at -0.8 ps: its capture clock on the clk_hif
# tree came 11.4 ps later there. On a port path no part of the clock is common to launch and capture,
# so the whole tree's difference counts. The derivative's ends are held to 20 ps.
ROUTED_HOLD_MARGIN = 20
