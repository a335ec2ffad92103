# kit and libraries
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
LAYOUT_VTS = R L
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

# floorplan
# The core margin leaves the pins in front of a macro that is flush with the core edge room to
# climb above the macro's obstruction (M1 to M4).
CORE_UTILIZATION = 0.53
OUTLINE_RATIO = 1.5
CORE_MARGIN = 2.16
# From release 1.2 both grades keep release 1.0's outline, macro places and pins, so that a change of
# the synthesized area moves no pin. The starting utilization is checked on that outline instead.
RELEASED_FLOORPLAN = flow/grades/released_floorplan
UTILIZATION_TOLERANCE = 0.01

# macros
MACRO_HALO = 2
MACRO_EDGE_CLEARANCE = 14
STORE_PIN_CHANNEL = 12
REGFILE_PIN_CHANNEL = 12
MANIFEST_PIN_CHANNEL = 12

# pins
WEST_PIN_LAYERS = M4 M6
EAST_PIN_LAYERS = M4 M6
NORTH_PIN_LAYERS = M5 M7

# routing
# CLOCK_LAYERS holds the clock nets that reach no register or macro, the trunks of the trees.
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M5-M6

# placement
PLACE_DENSITY = 0.62

# spare cells, placed after the first global placement
# A group sits on every point of the fine lattice where SPARE_DENSE_REGISTERS registers of the dense
# units share its tile, and on every other point of the coarse lattice elsewhere. Its flops take the
# clock of most registers within SPARE_DOMAIN_REACH um.
SPARE_MIX = flow/spare_mix.tsv
SPARE_PITCH = 9.72
SPARE_DENSE_UNITS = u_ack_table u_packer u_retx_sched u_timeout u_csr
SPARE_DENSE_REGISTERS = 100
SPARE_DOMAIN_REACH = 10
SPARE_DOMAIN_GROUPS = 3
# A metal-only ECO maps a gate only onto a spare within SPARE_REACH um of the cells it connects. The
# stage adds groups until every register has one within that reach, less SPARE_REACH_MARGIN for
# detailed placement, wherever the rows allow, and every CSR register SPARE_CSR_GROUPS of them.
SPARE_REACH = 20
SPARE_REACH_MARGIN = 2
SPARE_CSR_UNIT = u_csr
SPARE_CSR_GROUPS = 3
# SPARE_CHANNEL_GROUPS lets groups stand in the soft-blocked part of a pin channel. A SPARE_FLOP_REACH
# above 0 gives every clk_hif and clk_ring register a spare flop of its clock within that many um.
SPARE_CHANNEL_GROUPS = 0
SPARE_FLOP_REACH = 0

# scan
SCAN_CHAINS = clk_core:16 clk_hif:1 clk_ring:1
SCAN_MAX_LENGTH = 900

# clock tree
# The tree is built of SLVT buffers, which keeps clk_core's insertion delay within its 350 ps at
# SS; with LVT it came to the limit. Data cells stay off SLVT after the tree.
CLOCK_VT = SL
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
CLOCK_MAX_SKEW = 40
CLOCK_CLUSTER_SIZE = 40
CLOCK_CLUSTER_DIAMETER = 60
OFFSET_MIN_SLACK = 50

# timing repair after the tree, at SS and FF together
# The SRAMs ask 50 ps of hold at every input, which their Liberty states; the margin covers the
# difference between estimated and extracted wires.
SETUP_MARGIN = 20
HOLD_MARGIN = 15
HOLD_BUFFER_PERCENT = 15
CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
CLOCK_BALANCE_STEP = 30

# routing and fill
# Detailed routing starts only from global routes without overflow and within these misses (ps).
ROUTE_SETUP_MISS = 20
ROUTE_HOLD_MISS = 5
FILL_CELLS = $(foreach vt,$(LAYOUT_VTS) $(CLOCK_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CLOCK_PORT_BUFFER = BUFx4_ASAP7_75t_SL
CLOCK_SELECT_REACH = 20
CLOCK_SELECT_BUFFER = BUFx12f_ASAP7_75t_R

# timing ECO after detailed routing
# On the extracted wires of the routed layout, hold is held to ROUTED_HOLD_MARGIN (ps). Sign-off's
# timing read the worst hold path of run closure_rebuilt 4.4 ps lower than this stage's extraction
# (4.1 against 8.5 ps), and a NIC top that times its blocks flat reads hold a few ps worse than the
# block alone; 12 ps leaves about 7 ps at sign-off for the top. The estimates before routing make the
# long nets to the macros' inputs and the clock branches slower than the extraction does, so the
# repair before routing cannot hold this margin itself (runs/eco_timing.rst).
ROUTED_HOLD_MARGIN = 12
# ECO_EXTRA_SDC names a file of SDC lines that this stage alone adds to the functional mode, to try
# a repair on a copy of the build; the flow leaves it empty.
ECO_EXTRA_SDC =
