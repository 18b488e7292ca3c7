# ECO c changes only the wires and vias of the nets whose pins it moves, in
# the masks up to M4 (eco/c/patch.txt). Every cell, the fill included, stays
# where the ECO-a partition has it, and every layer above M4 is kept.
[frozen]
start  = "build/eco_a/rip_part_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
