# Revision B of level mrb: ECO a, ECO b and ECO c on the flow's routed layout
design = "build/revb/design.json"

# Floorplan, pins, macros, power grid and clock tree stay as the flow left them. Cells may be added,
# resized and moved within the ECO budget below, so placement and logic are not frozen.
[frozen]
start = "build/base/mrb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["g_bank*.u_bank.u_arbiter.link_first*", "u_regs.retention_limit*", "u_ingress.limit_copy*", "u_ingress.match_enable*"]
reason = "ECO a, ECO b and ECO c are made on the flow's routed layout, whose outline, pins and clock tree are frozen; the eight hold-off flops of ECO a and the 40 flops of ECO b (CONFIG.LIMIT, its copy and the 32 group match enables) are new sinks on existing leaves of the tree, beside each arbiter's round-robin register, beside CONFIG.ENABLE and beside the groups' non-empty flags"

# ECO budget of the three changes together: 400 cells added or resized and 1,500 moved for each
[[goal]]
figure = "eco_cells_added_or_resized"
value = "cells_added + cells_resized"
max = 1200

[[goal]]
figure = "cells_moved"
max = 4500
