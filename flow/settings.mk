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
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# placement
PLACE_DENSITY = 0.62

# scan
SCAN_CHAINS = clk_core:16 clk_hif:1 clk_ring:1
SCAN_MAX_LENGTH = 900
