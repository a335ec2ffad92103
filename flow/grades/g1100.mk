# clk_core period (ps), read by the functional constraints
CLK_CORE_PERIOD = 909
export CLK_CORE_PERIOD

# floorplan
# The grade drops into the NIC top in place of the 1.0 GHz grade, so it keeps release 1.0's outline,
# macro places and pins, and its starting utilization must stay within 53% +-1% on that outline.
RELEASED_FLOORPLAN = flow/grades/released_floorplan
UTILIZATION_TOLERANCE = 0.01
