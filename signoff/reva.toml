# Revision A of level mrb: ECO c on the flow's routed layout
design = "build/reva/design.json"

# Floorplan, pins, macros, power grid and clock tree stay as the flow left them. ECO c adds no
# register, so every flop of the start stays on its leaf.
[frozen]
start = "build/base/mrb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO c is made on the flow's routed layout, whose outline, pins and clock tree are frozen"

# ECO budget of the change: 400 cells added or resized and 1,500 moved
[[goal]]
figure = "eco_cells_added_or_resized"
value = "cells_added + cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 1500
