# the derivative gets a floorplan of its own, computed from its synthesized area
RELEASED_FLOORPLAN =
