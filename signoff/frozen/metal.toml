# a metal-only ECO: the same cells in the same places, fill included, and the start's pins and outline
[frozen]
start = "$eco/start.def"
keep = ["base_layers", "pins", "outline"]
